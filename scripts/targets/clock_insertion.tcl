# ------------------------------------------------------------------------------
# clock_insertion.tcl
# Insertion delay, skew and program-port latency at SS
# ------------------------------------------------------------------------------

source scripts/targets/common.tcl

set database [input_file TARGET_DB]
set spef     [optional_file TARGET_SPEF]
set offsets  [input_file TARGET_OFFSETS]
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

report_start clock_insertion
report_field database   $database
report_field corner     "SS (0.63 V, 100 C), functional mode, derates of the SDC"
report_field parasitics $parasitics
report_field latency    "rise arrival from the clock port, minimum with the early derate, maximum and mean with the late"
report_field skew       "latest late arrival less earliest early arrival of the unscheduled sinks of a domain"
report_field offsets    "$offsets ([group_count $groups]), their sinks left out of the skew"

# ------------------------------------------------------------------------------
# Latency by domain
# ------------------------------------------------------------------------------

set unclocked 0
set latencies {}
set balanced {}
dict for {pin sink} $sinks {
    lassign $sink instance clock late early kind
    if {$clock eq ""} {
        incr unclocked
        continue
    }
    dict lappend latencies $clock [list $late $pin $kind $early]
    if {![dict exists $scheduled $pin]} {
        dict lappend balanced $clock [list $late $early]
    }
}
report_field unclocked "$unclocked register or macro clock pins without a single functional clock"

set rows {}
foreach clock $clock_domains {
    if {![dict exists $latencies $clock]} {
        lappend rows [list $clock 0 0 0 - - - - -]
        target ${clock}_insertion none <=[ps $insertion_max_ps] ps 0
        target ${clock}_skew none <=[ps $skew_max_ps] ps 0
        continue
    }
    set ordered [lsort -real -index 0 [dict get $latencies $clock]]
    set count [llength $ordered]
    set macro_count 0
    set sum 0.0
    set earliest ""
    foreach entry $ordered {
        lassign $entry late pin kind early
        set sum [expr {$sum + $late}]
        if {$kind eq "macro"} {
            incr macro_count
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
    }
    lassign [lindex $ordered end] latest latest_pin
    set mean [expr {$sum / $count}]

    # Skew is measured as report_clock_latency measures it (latest late
    # arrival less earliest early arrival), so the derates count against it.
    set scheduled_count $count
    set skew none
    set skew_ok 0
    if {[dict exists $balanced $clock]} {
        set pairs [dict get $balanced $clock]
        set scheduled_count [expr {$count - [llength $pairs]}]
        set skew [ps [expr {[tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 0}]]
                          - [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 1}]]}]]
        set skew_ok [expr {$skew <= $skew_max_ps}]
    }
    lappend rows [list $clock $count $macro_count $scheduled_count \
        [ps $earliest] [ps $latest] [ps $mean] $skew $latest_pin]
    target ${clock}_insertion [ps $latest] <=[ps $insertion_max_ps] ps [expr {$latest <= $insertion_max_ps}]
    target ${clock}_skew $skew <=[ps $skew_max_ps] ps $skew_ok
}
report_table latency {clock sinks macro_pins scheduled min_ps max_ps mean_ps skew_ps latest_sink} $rows

# ------------------------------------------------------------------------------
# Program-port registers
# ------------------------------------------------------------------------------

set sink_of {}
dict for {pin sink} $sinks {
    dict set sink_of [lindex $sink 0] $pin
}

# Registers on the port paths, from the timing graph
set launching {}
foreach path [find_timing_paths -to [get_ports $program_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend launching [get_cells -of_objects [get_property $path startpoint]]
}
set capturing {}
foreach path [find_timing_paths -from [get_ports $program_inputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
    lappend capturing [get_cells -of_objects [get_property $path endpoint]]
}

set rows {}
set lowest ""
set highest ""
foreach {side cells} [list outputs $launching tready $capturing] {
    set count 0
    set side_low ""
    set side_high ""
    foreach instance [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
        if {![dict exists $sink_of $instance]} {
            continue
        }
        lassign [dict get $sinks [dict get $sink_of $instance]] instance clock late early
        if {$clock ne "clk_core"} {
            continue
        }
        incr count
        if {$side_low eq "" || $early < [lindex $side_low 0]} {
            set side_low [list $early $instance]
        }
        if {$side_high eq "" || $late > [lindex $side_high 0]} {
            set side_high [list $late $instance]
        }
    }
    if {!$count} {
        lappend rows [list $side 0 - - - -]
        continue
    }
    lappend rows [list $side $count [ps [lindex $side_low 0]] [lindex $side_low 1] \
        [ps [lindex $side_high 0]] [lindex $side_high 1]]
    if {$lowest eq "" || [lindex $side_low 0] < [lindex $lowest 0]} {
        set lowest $side_low
    }
    if {$highest eq "" || [lindex $side_high 0] > [lindex $highest 0]} {
        set highest $side_high
    }
}
report_table program_port {side registers min_early_ps earliest max_late_ps latest} $rows

set window "[ps $program_latency_min_ps]..[ps $program_latency_max_ps]"
if {[lindex $rows 0 1] == 0 || [lindex $rows 1 1] == 0} {
    target prg_latency_early none $window ps 0
    target prg_latency_late none $window ps 0
} else {
    set low [lindex $lowest 0]
    set high [lindex $highest 0]
    target prg_latency_early [ps $low] $window ps [expr {$low >= $program_latency_min_ps && $low <= $program_latency_max_ps}]
    target prg_latency_late [ps $high] $window ps [expr {$high >= $program_latency_min_ps && $high <= $program_latency_max_ps}]
}

# ------------------------------------------------------------------------------
# Offset patterns
# ------------------------------------------------------------------------------

set rows {}
set unmatched 0
foreach group $groups {
    foreach pattern [dict get $group patterns] {
        set hits [dict get $pattern_hits $pattern]
        lappend rows [list [dict get $group name] $pattern $hits]
        if {!$hits} {
            incr unmatched
        }
    }
}
if {![llength $rows]} {
    lappend rows {- - 0}
}
report_table offset_patterns {group pattern sinks} $rows
target offset_patterns_matched [expr {[dict size $pattern_hits] - $unmatched}]/[dict size $pattern_hits] all pattern [expr {!$unmatched}]

report_finish
