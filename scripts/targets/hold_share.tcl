# ------------------------------------------------------------------------------
# hold_share.tcl
# Area of hold-repair buffers against the cell area
# ------------------------------------------------------------------------------

source scripts/targets/common.tcl

set database [input_file TARGET_DB]

set block [read_database $database]
read_corner FF

report_start hold_share
report_field database $database
report_field corner   "FF (0.77 V, 0 C), the hold repair corner"
report_field area     "placement footprint of the LEF masters, fill, decap and tap cells left out"
report_field buffers  "instances named as repair_timing -hold names them ($hold_buffer_name)"

# ------------------------------------------------------------------------------
# Hold buffers by master
# ------------------------------------------------------------------------------

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set by_master {}
set master_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp $hold_buffer_name [$inst getName]]} {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master [$master getName]
    dict set master_area [$master getName] $area
}

# A hold instance that is not a buffer in the library would mean the prefix
# has been taken by something else.
set rows {}
set not_buffers 0
dict for {name count} [lsort -stride 2 $by_master] {
    set lib_cell [get_lib_cells */$name]
    set kind [expr {[llength $lib_cell] && [get_property [lindex $lib_cell 0] is_buffer] ? "buffer" : "other"}]
    if {$kind ne "buffer"} {
        incr not_buffers $count
    }
    lappend rows [list $name $kind $count [format %.2f [expr {$count * [dict get $master_area $name]}]]]
}
if {![llength $rows]} {
    lappend rows {- - 0 0.00}
}
report_table hold_buffers {master kind instances area_um2} $rows

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
report_table area {cells_um2 hold_buffers hold_um2 share_pct} \
    [list [list [format %.1f $cell_area] $hold_count [format %.2f $hold_area] [format %.2f $share]]]

target hold_buffer_share [format %.2f $share] <[format %.1f $hold_share_max_pct] pct [expr {$share < $hold_share_max_pct}]
target hold_instances_are_buffers $not_buffers 0 instances [expr {$not_buffers == 0}]

report_finish
