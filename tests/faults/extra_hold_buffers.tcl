# ------------------------------------------------------------------------------
# extra_hold_buffers.tcl
# Deliberate test bug: hold repair run over, twice the hold-buffer budget
# ------------------------------------------------------------------------------

# Each hold buffer gets copies of its own master beside it, named as
# repair_timing -hold names them, until the hold buffers take 20% of the
# cell area, twice the budget. The first version of this fault upsized
# every hold buffer to BUFx12f, which stopped failing once the layout of
# run trim_closure had 2.81% of hold buffers (7.2% after the upsizing). The
# copies stay buffers, so only the hold-buffer share should fail.

set database build/hyalite_rmw/6_final.odb
read_db $database
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Cell and hold-buffer area
set cell_area 0.0
set hold {}
set last 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"
        || [string match "TAPCELL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
        lappend hold $inst
        set last [expr {max($last, $number)}]
    }
}
if {![llength $hold]} {
    error "no hold buffer in $database"
}

# Copies until the share reaches twice the budget
set hold_area 0.0
foreach inst $hold {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set copies 0
while {$hold_area < 0.2 * $cell_area} {
    foreach inst $hold {
        set master [$inst getMaster]
        set copy [odb::dbInst_create $block $master hold[incr last]]
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setOrient [$inst getOrient]
        $copy setPlacementStatus PLACED
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set hold_area [expr {$hold_area + $area}]
        set cell_area [expr {$cell_area + $area}]
        incr copies
        if {$hold_area >= 0.2 * $cell_area} {
            break
        }
    }
}
puts [format "%d hold buffers copied, hold buffers %.1f of %.1f um2 (%.1f%%)" \
    $copies $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
write_db $database
