# ------------------------------------------------------------------------------
# hyalite_rmw_common.sdc
# Port loads, derates and reset pins for every mode
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Port drivers and loads (ps, fF)
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry twice the cell margin.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_fab_n rst_llr_n}]

# The reset pins are asynchronous and each lands on sync_bit flops in every
# domain that it resets. The delay of 0 set with each pin's own clock only
# starts the path, and one core period keeps the copies of a pin within one
# capture edge of each other.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports

# Asynchronous pins have no hold relation to any clock.
set_false_path -hold -from $reset_ports
