# ------------------------------------------------------------------------------
# hyalite_rmw_scan.sdc
# Scan clock and scan ports
# ------------------------------------------------------------------------------

create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 100 [get_clocks clk_scan]
set_clock_uncertainty -hold  10  [get_clocks clk_scan]

# Scan chains and shift enable, timed by the tester
set outside [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
