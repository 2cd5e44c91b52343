# ------------------------------------------------------------------------------
# hyalite_rmw_shift.sdc
# Scan shift mode for sign-off
# ------------------------------------------------------------------------------

source constraints/hyalite_rmw_common.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# clk_scan at every domain root through the clock muxes
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The tester stops the functional clocks
set_case_analysis 0 [get_ports {clk_core clk_fab clk_llr}]

source constraints/hyalite_rmw_scan.sdc

# ------------------------------------------------------------------------------
# Functional ports under the tester
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_scan]
set functional_inputs [get_ports {fab_in_tdata* fab_in_tuser fab_in_tlast fab_in_tvalid cpl_tready \
                                  llr_tdata* llr_tuser* llr_tlast llr_tvalid prg_tready}]
set functional_outputs [get_ports {fab_in_tready cpl_tdata* cpl_tvalid llr_tready \
                                   prg_tdata* prg_tuser* prg_tlast prg_tvalid}]
set_input_delay  {*}$outside -max 4000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0    $functional_outputs
set_input_delay  {*}$outside 0         [get_ports {rst_core_n rst_fab_n rst_llr_n}]
