# ------------------------------------------------------------------------------
# wide_hold_buffers.tcl
# Deliberate test bug: every hold buffer upsized to BUFx12f
# ------------------------------------------------------------------------------

# Each instance named as repair_timing -hold names it takes the BUFx12f of
# its own threshold voltage, 0.972 um wide against 0.378 um for HB4xp67.
# BUFx6f (0.54 um) took a share of 5.89% only to about 8.4%, under the
# budget. They stay buffers, so only the hold-buffer share should fail.

set database build/hyalite_rmw/6_final.odb
read_db $database
set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        continue
    }
    set wide [$db findMaster BUFx12f_ASAP7_75t_$vt]
    if {$wide eq "NULL" || ![$inst swapMaster $wide]} {
        error "[$inst getName] could not take BUFx12f_ASAP7_75t_$vt"
    }
    incr swapped
}
if {!$swapped} {
    error "no hold buffer in $database"
}
puts "$swapped hold buffers swapped to BUFx12f"
write_db $database
