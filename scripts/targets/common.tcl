# ------------------------------------------------------------------------------
# common.tcl
# Inputs, reports and clock sinks for the target scripts
# ------------------------------------------------------------------------------

source flow/platform.tcl
source scripts/targets/limits.tcl

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

proc missing_input {message} {
    puts stderr "TARGETS MISSING INPUT: $message"
    exit 2
}

proc input_path {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        missing_input "$variable is not set"
    }
    return $::env($variable)
}

proc input_file {variable} {
    set path [input_path $variable]
    if {![file isfile $path]} {
        missing_input "$variable names $path, which does not exist"
    }
    return $path
}

proc optional_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        return ""
    }
    return [input_file $variable]
}

proc read_database {path} {
    read_db $path
    if {[ord::get_db_block] eq "NULL"} {
        missing_input "$path holds no block"
    }
    return [ord::get_db_block]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Fill, decap and tap cells carry no logic and are left out of every cell count.
proc is_logic_cell {master} {
    return [expr {![$master isBlock]
        && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}}]
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

proc read_corner {corner} {
    global liberty_files
    foreach lib $liberty_files {
        set path [string map [list _SS_ _${corner}_] $lib]
        if {![file isfile $path]} {
            missing_input "no $corner library $path"
        }
        read_liberty $path
    }
}

# Returns the note for the report header.
proc read_parasitics {spef} {
    global platform_dir
    if {$spef ne ""} {
        read_spef $spef
        return "read from $spef"
    }
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    return "estimated from placement with the layer RC of the kit (no SPEF was given)"
}

# The functional SDC is read as it is after the tree, so that its port
# budgets follow the propagated mean arrival.
proc read_functional_mode {} {
    set ::clock_tree_built 1
    read_sdc constraints/hyalite_rmw_func.sdc
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report_name    ""
set report_stream  ""
set report_targets {}

proc report_start {name} {
    global report_name report_stream
    set report_name $name
    set report_stream [open [input_path TARGET_REPORT] w]
    puts $report_stream [format "%-12s%s" report $name]
}

proc report_field {key value} {
    global report_stream
    puts $report_stream [format "%-12s%s" $key $value]
}

# Columns are aligned and no cell may hold a space, so that every row of a
# table splits into as many words as its heading.
proc report_table {section heading rows} {
    global report_stream
    set widths {}
    foreach row [concat [list $heading] $rows] {
        if {[llength $row] != [llength $heading]} {
            error "table $section: row {$row} does not match {$heading}"
        }
        set index 0
        foreach cell $row {
            if {$cell eq "" || [regexp {\s} $cell]} {
                error "table $section: cell '$cell' is empty or holds a space"
            }
            set width [string length $cell]
            if {$index >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $index]} {
                lset widths $index $width
            }
            incr index
        }
    }
    puts $report_stream ""
    puts $report_stream [format "-- %s %s" $section [string repeat - [expr {74 - [string length $section]}]]]
    foreach row [concat [list $heading] $rows] {
        set line ""
        foreach cell $row width $widths {
            append line [format "%-*s  " $width $cell]
        }
        puts $report_stream [string trimright $line]
    }
}

proc target {name measured limit unit passed} {
    global report_targets
    lappend report_targets [list [expr {$passed ? "PASS" : "FAIL"}] $name $measured $limit $unit]
}

proc report_finish {} {
    global report_name report_stream report_targets
    report_table targets {result target measured limit unit} $report_targets
    puts $report_stream ""
    puts $report_stream [format "%-12s%s" end $report_name]
    close $report_stream

    set failed 0
    foreach row $report_targets {
        puts [join $row "  "]
        if {[lindex $row 0] eq "FAIL"} {
            incr failed
        }
    }
    exit [expr {$failed ? 1 : 0}]
}

# Brackets in flattened names are literal, not bus patterns.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc group_count {groups} {
    return [expr {[llength $groups] == 1 ? "1 group" : "[llength $groups] groups"}]
}

proc ps {value} {
    return [format %.1f $value]
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Register clock pins and macro clock pins, as a dict of pin name to
# {instance clock late early kind}. Latencies are the rise arrivals with the
# late and early derates, in ps. Clock gates are not sinks.
proc clock_sinks {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        lappend pins $pin register
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set cell [get_cells [escaped [$inst getName]]]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
                lappend pins $pin macro
            }
        }
    }

    # Session time units are those of the first library read.
    set scale [expr {[sta::unit_scale time] / 1e-12}]

    set sinks {}
    foreach {pin kind} $pins {
        set name [get_full_name $pin]
        regsub {/[^/]+$} $name {} instance
        set late   [get_property $pin arrival_max_rise]
        set early  [get_property $pin arrival_min_rise]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || ![string is double -strict $late] || abs($late) > 1e9} {
            dict set sinks $name [list $instance "" 0.0 0.0 $kind]
            continue
        }
        dict set sinks $name [list $instance [get_name [lindex $clocks 0]] \
            [expr {$late * $scale}] [expr {$early * $scale}] $kind]
    }
    return $sinks
}

# ------------------------------------------------------------------------------
# Scheduled offsets
# ------------------------------------------------------------------------------

# Each group is a dict with name, patterns (instance globs), offset_ps and
# reason. A malformed file is a bad input, a pattern that matches no sink is
# a failed target.
proc read_offsets {path} {
    if {[catch {namespace eval ::offsets_file [list source $path]} message]} {
        missing_input "$path: $message"
    }
    if {![info exists ::offsets_file::scheduled_offsets]} {
        missing_input "$path sets no scheduled_offsets"
    }
    set groups $::offsets_file::scheduled_offsets
    namespace delete ::offsets_file
    set names {}
    foreach group $groups {
        if {[catch {dict size $group}] || [lsort [dict keys $group]] ne {name offset_ps patterns reason}} {
            missing_input "$path: group {[regsub -all {\s+} [string trim $group] { }]} needs exactly name, patterns, offset_ps and reason"
        }
        set name [dict get $group name]
        if {![regexp {^\w+$} $name] || $name in $names} {
            missing_input "$path: group name '$name' is not a word or is used twice"
        }
        if {![string is double -strict [dict get $group offset_ps]]
            || ![llength [dict get $group patterns]]
            || [string trim [dict get $group reason]] eq ""} {
            missing_input "$path: group $name needs a number of ps, at least one pattern and a reason"
        }
        lappend names $name
    }
    return $groups
}

# Dict of group name to the sink pins that it holds, and of pattern to its
# match count, for the groups in order.
proc match_offsets {groups sinks} {
    set members {}
    set pattern_hits {}
    foreach group $groups {
        dict set members [dict get $group name] {}
        foreach pattern [dict get $group patterns] {
            dict set pattern_hits $pattern 0
        }
    }
    dict for {pin sink} $sinks {
        set instance [lindex $sink 0]
        foreach group $groups {
            set hit 0
            foreach pattern [dict get $group patterns] {
                if {[string match $pattern $instance]} {
                    dict incr pattern_hits $pattern
                    set hit 1
                }
            }
            if {$hit} {
                dict lappend members [dict get $group name] $pin
                break
            }
        }
    }
    return [list $members $pattern_hits]
}

# Mean late latency of the unscheduled sinks of each clock.
proc domain_means {sinks scheduled} {
    set sums {}
    dict for {pin sink} $sinks {
        lassign $sink instance clock late
        if {$clock eq "" || [dict exists $scheduled $pin]} {
            continue
        }
        dict set sums $clock [expr {[dict exists $sums $clock] ? [dict get $sums $clock] + $late : $late}]
        dict incr counts $clock
    }
    set means {}
    dict for {clock sum} $sums {
        dict set means $clock [expr {$sum / [dict get $counts $clock]}]
    }
    return $means
}
