# ------------------------------------------------------------------------------
# macro_clock_offsets.tcl
# Macro clock offsets of a tree-stage database, one corner
# ------------------------------------------------------------------------------

# Usage: BUILD_DIR=build/hyalite_rmw OFFSET_DB=build/hyalite_rmw/4_1_cts.odb OFFSET_CORNER=SS|FF
#        openroad -no_init -exit runs/macro_clock_offsets.tcl
# Parasitics are the tree stage's own placement estimates (clock wires at M5),
# so the figures compare with the stage's timing report, not with sign-off.

source flow/platform.tcl
read_db $env(OFFSET_DB)

set corner $env(OFFSET_CORNER)
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $flow_sdc

# After the constraints, so that clock nets take the clock wire RC
estimate_parasitics -placement

# Functional clocks only, as in the stage's report
set_case_analysis 0 [get_ports test_mode]

# Register sinks of clk_core, without macros and clock gates
set arrivals {}
set macro_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *u_macro* $name]} {
        lappend macro_pins $name
    } elseif {![string match ICG* [get_property [get_cells -of $pin] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set mean [expr {[::tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

puts [format "corner %s  clk_core registers %d  mean %.1f ps" $corner [llength $arrivals] $mean]
puts [format "%-40s %10s %10s" pin arrival_ps offset_ps]
set offsets {}
foreach name [lsort $macro_pins] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    lappend offsets [expr {$arrival - $mean}]
    puts [format "%-40s %10.1f %10.1f" $name $arrival [expr {$arrival - $mean}]]
}
puts [format "macro offsets min %.1f max %.1f ps over %d pins" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [llength $offsets]]
