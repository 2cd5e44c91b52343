# ------------------------------------------------------------------------------
# clock_offsets.tcl
# Measured scheduled offsets and their paths at SS
# ------------------------------------------------------------------------------

source scripts/targets/common.tcl

set database [input_file TARGET_DB]
set spef     [optional_file TARGET_SPEF]
set offsets  [input_file TARGET_OFFSETS]
set rst_path [input_path TARGET_RST]
set groups   [read_offsets $offsets]

read_database $database
read_corner SS
set parasitics [read_parasitics $spef]
read_functional_mode

set sinks [clock_sinks]
lassign [match_offsets $groups $sinks] members pattern_hits
set scheduled {}
dict for {group pins} $members {
    foreach pin $pins {
        dict set scheduled $pin $group
    }
}
set means [domain_means $sinks $scheduled]

report_start clock_offsets
report_field database   $database
report_field corner     "SS (0.63 V, 100 C), functional mode, derates of the SDC"
report_field parasitics $parasitics
report_field offset     "late rise arrival less the mean of the domain's unscheduled sinks"
report_field rule       "every sink within [ps $offset_tolerance_ps] ps of the intended offset"
report_field offsets    "$offsets ([group_count $groups])"
foreach clock $clock_domains {
    if {[dict exists $means $clock]} {
        report_field mean "$clock [ps [dict get $means $clock]] ps"
    }
}

# Worst path of a query as {slack startpoint endpoint}, or {- - -}.
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return {- - -}
    }
    set path [lindex $paths 0]
    return [list [ps [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ------------------------------------------------------------------------------
# Groups by clock
# ------------------------------------------------------------------------------

set group_rows {}
set path_rows  {}
set table      {}
foreach group $groups {
    set name     [dict get $group name]
    set intended [dict get $group offset_ps]
    set window   "[ps [expr {$intended - $offset_tolerance_ps}]]..[ps [expr {$intended + $offset_tolerance_ps}]]"

    set by_clock {}
    foreach pin [dict get $members $name] {
        lassign [dict get $sinks $pin] instance clock late
        if {$clock ne "" && [dict exists $means $clock]} {
            dict lappend by_clock $clock [list [expr {$late - [dict get $means $clock]}] $pin]
        }
    }
    if {![dict size $by_clock]} {
        lappend group_rows [list $name - 0 [ps $intended] - - - -]
        target ${name}_offset none $window ps 0
        lappend table [list $name - 0 $intended "" "" "" FAIL [dict get $group reason]]
        continue
    }

    dict for {clock entries} $by_clock {
        set ordered [lsort -real -index 0 $entries]
        set low  [lindex $ordered 0 0]
        set high [lindex $ordered end 0]
        set sum 0.0
        foreach entry $ordered {
            set sum [expr {$sum + [lindex $entry 0]}]
        }
        set mean [expr {$sum / [llength $ordered]}]
        set farthest [expr {abs($low - $intended) > abs($high - $intended) ? [lindex $ordered 0 1] : [lindex $ordered end 1]}]
        set passed [expr {abs($low - $intended) <= $offset_tolerance_ps && abs($high - $intended) <= $offset_tolerance_ps}]
        lappend group_rows [list $name $clock [llength $ordered] [ps $intended] [ps $mean] [ps $low] [ps $high] $farthest]
        target ${name}_${clock}_offset [ps $low]..[ps $high] $window ps $passed

        # Paths launched and captured by the group
        set clock_pins [get_pins [lmap entry $ordered {escaped [lindex $entry 1]}]]
        set cells [get_cells -of_objects $clock_pins]
        set launch  [worst_path -from $clock_pins -path_delay max]
        set capture [worst_path -to $cells -path_delay max]
        set hold    [worst_path -to $cells -path_delay min]
        foreach kind {launch_setup capture_setup capture_hold} path [list $launch $capture $hold] {
            lappend path_rows [list $name $clock $kind {*}$path]
        }
        puts "Worst paths of $name on $clock"
        report_checks -from $clock_pins -path_delay max -format full -digits 1
        report_checks -to $cells -path_delay max -format full -digits 1
        report_checks -to $cells -path_delay min -format full -digits 1

        lappend table [list $name $clock [llength $ordered] $intended \
            "[ps $mean] ([ps $low] to [ps $high])" $launch [list $capture $hold] \
            [expr {$passed ? "PASS" : "FAIL"}] [dict get $group reason]]
    }
}
if {![llength $group_rows]} {
    lappend group_rows {- - 0 - - - - -}
}
if {![llength $path_rows]} {
    lappend path_rows {- - - - - -}
}
report_table groups {group clock sinks intended_ps mean_ps min_ps max_ps farthest_sink} $group_rows
report_table paths {group clock path slack_ps startpoint endpoint} $path_rows

set unmatched {}
dict for {pattern hits} $pattern_hits {
    if {!$hits} {
        lappend unmatched $pattern
    }
}
target offset_patterns_matched [expr {[dict size $pattern_hits] - [llength $unmatched]}]/[dict size $pattern_hits] \
    all pattern [expr {![llength $unmatched]}]

# ------------------------------------------------------------------------------
# Table for the run record
# ------------------------------------------------------------------------------

proc path_text {path} {
    lassign $path slack start end
    if {$slack eq "-"} {
        return "none"
    }
    return "``$start`` to ``$end`` at $slack ps"
}

set stream [open $rst_path w]
puts $stream "Scheduled Clock Offsets"
puts $stream "======================="
puts $stream ""
set domain_text [join [lmap clock [dict keys $means] {format "%s %s ps" $clock [ps [dict get $means $clock]]}] ", "]
puts $stream "The offsets were measured on ``$database`` at SS (0.63 V, 100 C) in functional mode."
puts $stream "Parasitics were $parasitics."
puts $stream "Each offset is the late-derated clock latency of a sink less the mean of the unscheduled sinks of its domain ($domain_text)."
puts $stream "A group passes when every sink lies within [ps $offset_tolerance_ps] ps of its intended offset."
puts $stream "The groups are listed in the next table."
puts $stream ""
puts $stream ".. list-table::"
puts $stream "   :header-rows: 1"
puts $stream ""
puts $stream "   * - Group"
puts $stream "     - Clock"
puts $stream "     - Sinks"
puts $stream "     - Intended (ps)"
puts $stream "     - Measured (ps)"
puts $stream "     - Worst path launched (setup)"
puts $stream "     - Worst path captured (setup, then hold)"
puts $stream "     - Result"
puts $stream "     - Reason"
foreach row $table {
    lassign $row name clock count intended measured launch captured result reason
    puts $stream "   * - $name"
    puts $stream "     - $clock"
    puts $stream "     - $count"
    puts $stream "     - [ps $intended]"
    puts $stream "     - [expr {$measured eq "" ? "none" : $measured}]"
    puts $stream "     - [expr {$launch eq "" ? "none" : [path_text $launch]}]"
    if {$captured eq ""} {
        puts $stream "     - none"
    } else {
        puts $stream "     - Setup [path_text [lindex $captured 0]], hold [path_text [lindex $captured 1]]"
    }
    puts $stream "     - $result"
    puts $stream "     - $reason"
}
close $stream

report_finish
