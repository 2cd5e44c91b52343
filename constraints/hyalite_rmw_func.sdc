# ------------------------------------------------------------------------------
# hyalite_rmw_func.sdc
# Functional mode for sign-off
# ------------------------------------------------------------------------------

source constraints/hyalite_rmw_common.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional clocks at every domain root through the clock muxes
set_case_analysis 0 [get_ports test_mode]
# Scan flops capture D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan clock and the chain inputs low
set_case_analysis 0 [get_ports clk_scan]
set_case_analysis 0 [get_ports scan_in*]

source constraints/hyalite_rmw_functional.sdc
