#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# clock_tree_only.sh
# Clock part of the tree stage, with arrival figures
# ------------------------------------------------------------------------------

# Usage: runs/clock_tree_only.sh CTS_SCRIPT BUILD_DIR THREADS
# Runs CTS_SCRIPT (a copy of flow/cts.tcl) up to the scan re-stitch, on
# BUILD_DIR/5_place.odb, then prints the register arrivals of each domain
# and the macro offsets at SS on placement estimates (lines MEASURE), and
# writes BUILD_DIR/4_0_clock_only.odb. Repairs, scan re-stitch and the
# clock routing rule are not run.
set -euo pipefail
script=$1
build=$2
threads=$3
line=$(grep -n '^# Scan chains ordered by clock arrival' "$script" | cut -d: -f1)
if [ -z "$line" ]; then
    echo "no scan re-stitch section in $script" >&2
    exit 1
fi
work=$(mktemp)
head -n $((line - 2)) "$script" > "$work"
cat >> "$work" <<'TCL'

# ------------------------------------------------------------------------------
# Arrival figures
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
foreach clock {clk_core clk_fab clk_llr} {
    set values [lsort -real [lmap pin [register_clock_pins $clock] {get_property $pin arrival_max_rise}]]
    set count [llength $values]
    set median [lindex $values [expr {$count / 2}]]
    set late 0
    set early 0
    foreach value $values {
        if {$value > $median + 20} {
            incr late
        }
        if {$value < $median - 12} {
            incr early
        }
    }
    puts [format "MEASURE %s regs %d min %.1f max %.1f mean %.1f median %.1f p1 %.1f p99 %.1f over_med+20 %d under_med-12 %d" \
        $clock $count [lindex $values 0] [lindex $values end] [mean_of $values] $median \
        [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count * 99 / 100}]] $late $early]
}
set mean [mean_register_arrival clk_core]
foreach entry $macro_pins {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "MEASURE macro %-36s %-5s %+.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {[get_property $pin arrival_max_rise] - $mean}]]
}
write_db $build_dir/4_0_clock_only.odb
TCL
status=0
BUILD_DIR=$build NUM_THREADS=$threads openroad -no_init -exit "$work" || status=$?
rm -f "$work"
exit $status
