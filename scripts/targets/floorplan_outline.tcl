# ------------------------------------------------------------------------------
# floorplan_outline.tcl
# Starting utilization and outline shape at floorplan
# ------------------------------------------------------------------------------

source scripts/targets/common.tcl

set database [input_file TARGET_DB]
set block [read_database $database]
set db [ord::get_db]

report_start floorplan_outline
report_field database    $database
report_field utilization "cells of the scan-ready netlist and macros over the core, tap cells left out"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set rows {}
foreach {name box} [list core [$block getCoreArea] die [$block getDieArea]] {
    set width  [um [$box dx]]
    set height [um [$box dy]]
    set aspect [expr {$height > 0 ? $width / $height : 0.0}]
    dict set areas $name [expr {$width * $height}]
    lappend rows [list $name [format %.3f $width] [format %.3f $height] [format %.4f $aspect]]
    target ${name}_aspect_width_to_height [format %.4f $aspect] \
        [format %.2f $outline_aspect]+-[format %.2f $outline_aspect_margin] ratio \
        [expr {abs($aspect - $outline_aspect) <= $outline_aspect_margin}]
}
report_table outline {box width_um height_um aspect} $rows

# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

# Plain flops are counted as the scan flops that replace them after the
# floorplan, because the requirement is stated for the scan-ready netlist.
set cell_area  0.0
set macro_area 0.0
set swapped    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![is_logic_cell $master]} {
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            missing_input "no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
        }
        set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
        incr swapped
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_area [dict get $areas core]
set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}]
report_table area {cells_um2 flops_as_scan macros_um2 core_um2 utilization_pct} \
    [list [list [format %.1f $cell_area] $swapped [format %.1f $macro_area] [format %.1f $core_area] [format %.2f $utilization]]]

target starting_utilization [format %.2f $utilization] \
    [format %.1f $outline_utilization_pct]+-[format %.1f $outline_utilization_margin_pct] pct \
    [expr {abs($utilization - $outline_utilization_pct) <= $outline_utilization_margin_pct}]

report_finish
