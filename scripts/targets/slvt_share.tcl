# ------------------------------------------------------------------------------
# slvt_share.tcl
# Share of SLVT cells in the cell count
# ------------------------------------------------------------------------------

source scripts/targets/common.tcl

set database [input_file TARGET_DB]
set block [read_database $database]

report_start slvt_share
report_field database $database
report_field count    "standard-cell instances, fill, decap and tap cells left out"

# ------------------------------------------------------------------------------
# Cells by threshold voltage
# ------------------------------------------------------------------------------

set counts {L 0 R 0 SL 0 SRAM 0}
set total 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
        continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr unknown [$master getName]
    }
}

set rows {}
dict for {vt count} $counts {
    lappend rows [list $vt $count [format %.2f [expr {$total ? 100.0 * $count / $total : 0.0}]]]
}
dict for {name count} $unknown {
    lappend rows [list $name $count [format %.2f [expr {100.0 * $count / $total}]]]
}
report_table cells {vt cells share_pct} $rows

set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 100.0}]
target slvt_cell_share [format %.2f $share] <=[format %.1f $slvt_share_max_pct] pct [expr {$total && $share <= $slvt_share_max_pct}]
target masters_without_vt [dict size $unknown] 0 masters [expr {![dict size $unknown]}]

report_finish
