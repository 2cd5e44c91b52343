# ------------------------------------------------------------------------------
# write_sdf.tcl
# Netlist, shift-mode SDF and scan hold slacks
# ------------------------------------------------------------------------------

source flow/platform.tcl

set design_file $::env(SCAN_DESIGN)
if {[string match *.odb $design_file]} {
    read_db $design_file
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $design_file
    link_design $design
}

# ------------------------------------------------------------------------------
# Fast corner, shift mode
# ------------------------------------------------------------------------------

# FF is the hold corner of sign-off, and hold is what a slow shift clock
# leaves at risk.
foreach lib $liberty_files {
    read_liberty [string map {_SS_ _FF_} $lib]
}
read_spef $::env(SCAN_SPEF)

set ::clock_tree_built 1
read_sdc $flow_sdc

# Only test_mode is set. A constant on scan_en disables the rising CLK to
# GCLK arc of ICGx4 in OpenSTA and leaves every gated register untimed, and
# the delays written to the SDF are the same with or without it.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Netlist and SDF
# ------------------------------------------------------------------------------

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)
write_sdf -divider . -digits 3 -no_timestamp $::env(SCAN_SDF)

# ------------------------------------------------------------------------------
# Hold at the scan inputs
# ------------------------------------------------------------------------------

report_checks -path_delay min -to [get_pins */SI] -group_path_count 10 -format end

set stream [open $::env(SCAN_HOLD) w]
foreach pin [get_pins */SI] {
    puts $stream "[get_full_name $pin] [get_property $pin slack_min]"
}
close $stream
