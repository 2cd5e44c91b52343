# ------------------------------------------------------------------------------
# hyalite_rmw_functional.sdc
# Functional clocks, their interfaces and crossings
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# Program stream and core reset
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside 0        [get_ports rst_core_n]
set_input_delay  {*}$outside -max 400 [get_ports prg_tready]
set_input_delay  {*}$outside -min 0   [get_ports prg_tready]
set_output_delay {*}$outside -max 400 [get_ports {prg_tdata* prg_tuser* prg_tlast prg_tvalid}]
set_output_delay {*}$outside -min 0   [get_ports {prg_tdata* prg_tuser* prg_tlast prg_tvalid}]

# ------------------------------------------------------------------------------
# clk_fab
# ------------------------------------------------------------------------------

create_clock -name clk_fab -period 1250 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold  10 [get_clocks clk_fab]

# Fabric stream, completions and fabric reset
set outside [at_mean_arrival clk_fab]
set_input_delay  {*}$outside 0   [get_ports rst_fab_n]
set fab_inputs  [get_ports {fab_in_tdata* fab_in_tuser fab_in_tlast fab_in_tvalid cpl_tready}]
set fab_outputs [get_ports {fab_in_tready cpl_tdata* cpl_tvalid}]
set_input_delay  {*}$outside -max 690 $fab_inputs
set_input_delay  {*}$outside -min 0   $fab_inputs
set_output_delay {*}$outside -max 690 $fab_outputs
set_output_delay {*}$outside -min 0   $fab_outputs

# ------------------------------------------------------------------------------
# clk_llr
# ------------------------------------------------------------------------------

create_clock -name clk_llr -period 2500 [get_ports clk_llr]
set_clock_uncertainty -setup 60 [get_clocks clk_llr]
set_clock_uncertainty -hold  10 [get_clocks clk_llr]

# LLR stream and LLR reset
set outside [at_mean_arrival clk_llr]
set_input_delay  {*}$outside 0    [get_ports rst_llr_n]
set llr_inputs [get_ports {llr_tdata* llr_tuser* llr_tlast llr_tvalid}]
set_input_delay  {*}$outside -max 1100 $llr_inputs
set_input_delay  {*}$outside -min 0    $llr_inputs
set_output_delay {*}$outside -max 1100 [get_ports llr_tready]
set_output_delay {*}$outside -min 0    [get_ports llr_tready]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing passes an async_fifo with
# Gray pointers or a sync_bit, and one core period keeps the bits of a pointer
# within one capture edge of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Completions, owed credit and port-open state back to the fabric
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# LLR beats into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_llr] -to [get_clocks clk_core]
# Synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_llr] -to [get_clocks clk_core]

# FIFO read pointer, flush and ready state back to the LLR domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_llr]
# Synchronized crossing, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_llr]
