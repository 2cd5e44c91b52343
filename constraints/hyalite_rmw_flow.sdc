# ------------------------------------------------------------------------------
# hyalite_rmw_flow.sdc
# Placement and repair constraints, test inputs left free
# ------------------------------------------------------------------------------

source constraints/hyalite_rmw_common.sdc
source constraints/hyalite_rmw_functional.sdc
source constraints/hyalite_rmw_scan.sdc

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# test_mode and scan_en carry no case analysis here, so both the functional
# and the shift paths are repaired. test_mode is static and gets no delay.

# clk_scan and a functional clock meet only in the clock muxes, which pass
# one of them at a time.
set_clock_groups -physically_exclusive -group [get_clocks clk_scan] \
    -group [get_clocks {clk_core clk_fab clk_llr}]
