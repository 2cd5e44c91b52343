# ------------------------------------------------------------------------------
# offset_table.tcl
# Table of intended clock offsets for the documents
# ------------------------------------------------------------------------------

source scripts/targets/common.tcl

set database [input_file TARGET_DB]
set spef     [optional_file TARGET_SPEF]
set offsets  [input_file TARGET_OFFSETS]
set rst_path [input_path TARGET_RST]
set groups   [read_offsets $offsets]

# The program-port registers are found from the timing graph and have no
# patterns, so their reason is a variable of its own in the offsets file.
namespace eval ::offsets_text [list source $offsets]
set port_reason ""
if {[info exists ::offsets_text::program_port_reason]} {
    set port_reason [string trim $::offsets_text::program_port_reason]
}
namespace delete ::offsets_text

# ------------------------------------------------------------------------------
# Timing views, SS and FF
# ------------------------------------------------------------------------------

read_database $database
define_corners SS FF
foreach lib $liberty_files {
    foreach corner {SS FF} {
        set path [string map [list _SS_ _${corner}_] $lib]
        if {![file isfile $path]} {
            missing_input "no $corner library $path"
        }
        read_liberty -corner $corner $path
    }
}

# A SPEF read without a corner is taken by the first corner only.
if {$spef ne ""} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    set parasitics "read from $spef"
} else {
    set parasitics [read_parasitics $spef]
}
read_functional_mode

# Rise arrival of a clock pin at one corner, as {early late} in ps
proc corner_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 [sta::find_pin $pin]
    set text [sta::redirect_string_end]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

# ------------------------------------------------------------------------------
# Sinks and domain means
# ------------------------------------------------------------------------------

set sinks [clock_sinks]
lassign [match_offsets $groups $sinks] members pattern_hits
set scheduled {}
dict for {group pins} $members {
    foreach pin $pins {
        dict set scheduled $pin $group
    }
}
set means [domain_means $sinks $scheduled]

# Means for the slack without an offset, by clock, corner and derate
set sums {}
set counts {}
dict for {pin sink} $sinks {
    set clock [lindex $sink 1]
    if {$clock eq "" || [dict exists $scheduled $pin]} {
        continue
    }
    foreach corner {SS FF} {
        set arrival [corner_arrival $pin $corner]
        if {![llength $arrival]} {
            continue
        }
        foreach side {early late} value $arrival {
            dict set sums $clock $corner $side [expr {[dict exists $sums $clock $corner $side]
                ? [dict get $sums $clock $corner $side] + $value : $value}]
            dict set counts $clock $corner $side [expr {[dict exists $counts $clock $corner $side]
                ? [dict get $counts $clock $corner $side] + 1 : 1}]
        }
    }
}
set corner_means {}
dict for {clock by_corner} $sums {
    dict for {corner by_side} $by_corner {
        dict for {side sum} $by_side {
            dict set corner_means $clock $corner $side [expr {$sum / [dict get $counts $clock $corner $side]}]
        }
    }
}

# Clock sink pins of each instance
set pins_of {}
dict for {pin sink} $sinks {
    dict lappend pins_of [lindex $sink 0] $pin
}

# ------------------------------------------------------------------------------
# Program-port registers
# ------------------------------------------------------------------------------

set port_cells {}
foreach path [find_timing_paths -to [get_ports $program_outputs] -path_delay max -corner SS \
        -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
foreach path [find_timing_paths -from [get_ports $program_inputs] -path_delay max -corner SS \
        -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
set port_pins {}
foreach instance [lsort -unique $port_cells] {
    if {![dict exists $pins_of $instance]} {
        continue
    }
    foreach pin [dict get $pins_of $instance] {
        if {[lindex [dict get $sinks $pin] 1] eq "clk_core" && ![dict exists $scheduled $pin]} {
            lappend port_pins $pin
        }
    }
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Macro clock pins get a row each, and the registers of a group one row
# for each clock.
set rows {}
foreach group $groups {
    set name [dict get $group name]
    set registers {}
    foreach pin [lsort [dict get $members $name]] {
        lassign [dict get $sinks $pin] instance clock late early kind
        if {$clock eq ""} {
            continue
        }
        if {$kind eq "macro"} {
            lappend rows [dict create name $pin clock $clock pins [list $pin]]
        } else {
            dict lappend registers $clock $pin
        }
    }
    dict for {clock pins} $registers {
        lappend rows [dict create name $name clock $clock pins $pins]
    }
}
if {[llength $port_pins]} {
    lappend rows [dict create name program_port clock clk_core pins $port_pins]
}

# ------------------------------------------------------------------------------
# Paths through a row
# ------------------------------------------------------------------------------

# Clock pin that launched a path, or "" for a port
proc launching_pin {path} {
    global pins_of
    set start [get_property $path startpoint]
    set instance [get_full_name [get_cells -quiet -of_objects $start]]
    if {$instance eq "" || ![dict exists $pins_of $instance]} {
        return ""
    }
    set candidates [dict get $pins_of $instance]
    if {[llength $candidates] == 1} {
        return [lindex $candidates 0]
    }
    foreach pin $candidates {
        if {[llength [get_timing_edges -from [sta::find_pin $pin] -to $start]]} {
            return $pin
        }
    }
    return ""
}

proc capturing_pin {path} {
    set clock_path [sta::PathEnd_target_clk_path $path]
    if {$clock_path eq "NULL" || $clock_path eq ""} {
        return ""
    }
    return [get_full_name [sta::Path_pin $clock_path]]
}

# The path ends of a query are freed by the next one, so each is read
# into a dict with slack, start, end, launch and capture at once.
proc path_record {path} {
    return [dict create slack [get_property $path slack] \
        start [get_full_name [get_property $path startpoint]] \
        end [get_full_name [get_property $path endpoint]] \
        launch [launching_pin $path] capture [capturing_pin $path]]
}

# Worst path launched or captured by the pins of a row, or an empty dict
proc worst_through {pins delay corner} {
    set clock_pins [lmap pin $pins {sta::find_pin $pin}]
    set cells [get_cells -of_objects $clock_pins]
    set found {}
    foreach path [find_timing_paths -from $clock_pins -path_delay $delay -corner $corner \
            -group_path_count 1 -sort_by_slack] {
        lappend found [path_record $path]
        break
    }
    foreach path [find_timing_paths -to $cells -path_delay $delay -corner $corner \
            -group_path_count 64 -endpoint_path_count 1 -sort_by_slack] {
        if {[capturing_pin $path] in $pins} {
            lappend found [path_record $path]
            break
        }
    }
    set worst {}
    foreach record $found {
        if {![llength $worst] || [dict get $record slack] < [dict get $worst slack]} {
            set worst $record
        }
    }
    return $worst
}

# Slack of the same path with the row's sinks at their domain mean. Setup
# launches on the late arrival and captures on the early one, and hold the
# other way round. Taking a late launch back to the mean gives setup slack
# and costs hold slack, and a late capture does the opposite.
proc without_offset {path pins corner check} {
    global sinks corner_means
    set slack [dict get $path slack]
    foreach end {launch capture} {
        set pin [dict get $path $end]
        if {$pin eq "" || $pin ni $pins} {
            continue
        }
        set clock [lindex [dict get $sinks $pin] 1]
        lassign [corner_arrival $pin $corner] early late
        set late_side [expr {($check eq "setup") == ($end eq "launch")}]
        set offset [expr {$late_side ? $late - [dict get $corner_means $clock $corner late]
                                     : $early - [dict get $corner_means $clock $corner early]}]
        set slack [expr {$late_side ? $slack + $offset : $slack - $offset}]
    }
    return $slack
}

# TARGET_JUDGE, if set, names the only rows whose cap decides the result
# (for a planted fault that touches one row). The other rows are still
# measured and written, and a judged row that is not found is a failure.
set judged {}
if {[info exists ::env(TARGET_JUDGE)]} {
    set judged [string trim $::env(TARGET_JUDGE)]
}
set row_names [lmap row $rows {dict get $row name}]

set results {}
set failed 0
foreach name $judged {
    if {$name ni $row_names} {
        puts "FAIL  $name  judged row not found"
        incr failed
    }
}
foreach row $rows {
    set pins  [dict get $row pins]
    set clock [dict get $row clock]
    set mean  [dict get $means $clock]
    set arrivals [lmap pin $pins {lindex [dict get $sinks $pin] 2}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set over 0
    foreach arrival $arrivals {
        if {$arrival > $insertion_max_ps} {
            incr over
        }
    }

    set setup [worst_through $pins max SS]
    set hold  [worst_through $pins min FF]
    if {[llength $setup]} {
        dict set setup without [without_offset $setup $pins SS setup]
    }
    if {[llength $hold]} {
        dict set hold without [without_offset $hold $pins FF hold]
    }

    dict set row earliest $earliest
    dict set row latest   $latest
    dict set row low      [expr {$earliest - $mean}]
    dict set row high     [expr {$latest - $mean}]
    dict set row over     $over
    dict set row setup    $setup
    dict set row hold     $hold
    lappend results $row

    set passed [expr {$over == 0}]
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {[llength $judged] && [dict get $row name] ni $judged} {
        set verdict [expr {$passed ? "pass, not judged" : "fail, not judged"}]
    } elseif {!$passed} {
        incr failed
    }
    puts [join [list $verdict [dict get $row name] [ps $latest] <=[ps $insertion_max_ps] ps] "  "]
}

# ------------------------------------------------------------------------------
# Checks on the inputs
# ------------------------------------------------------------------------------

dict for {pattern hits} $pattern_hits {
    if {!$hits} {
        puts "FAIL  $pattern  matches no clock sink in $offsets"
        incr failed
    }
}
if {![llength $port_pins]} {
    puts "FAIL  program_port  no register found on the ports $program_outputs $program_inputs"
    incr failed
}
if {$port_reason eq ""} {
    puts "FAIL  program_port  $offsets sets no program_port_reason"
    incr failed
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc range {low high} {
    if {[ps $low] eq [ps $high]} {
        return [ps $low]
    }
    return "[ps $low] to [ps $high]"
}

proc path_cell {path} {
    if {![llength $path]} {
        return "none"
    }
    return "``[dict get $path start]`` to ``[dict get $path end]``"
}

proc slack_cell {path key} {
    if {![llength $path]} {
        return "none"
    }
    return [ps [dict get $path $key]]
}

proc list_table {stream heading rows} {
    puts $stream ".. list-table::"
    puts $stream "   :header-rows: 1"
    puts $stream ""
    foreach row [concat [list $heading] $rows] {
        set first 1
        foreach cell $row {
            puts $stream [expr {$first ? "   * - $cell" : "     - $cell"}]
            set first 0
        }
    }
    puts $stream ""
}

set stream [open $rst_path w]
puts $stream "Generated by ``scripts/targets/offset_table.tcl`` from ``$database``. Do not edit."
puts $stream ""
puts $stream "Clock Offset Table"
puts $stream "=================="
puts $stream ""

puts $stream "1 Offsets"
puts $stream "---------"
puts $stream ""
puts $stream "The offsets were measured in functional mode with the derates of the SDC."
puts $stream "The parasitics were $parasitics."
puts $stream "An arrival is the late rise arrival at a clock pin at SS (0.63 V, 100 C), and an offset is that arrival less the mean late arrival of the sinks of the domain that carry no scheduled offset."
puts $stream "Every sink must arrive within the insertion cap of [ps $insertion_max_ps] ps."
puts $stream "Macro clock pins are listed one by one and register groups as a whole in the next table."
puts $stream ""
set table {}
foreach row $results {
    set over [dict get $row over]
    lappend table [list "``[dict get $row name]``" [dict get $row clock] [llength [dict get $row pins]] \
        [range [dict get $row earliest] [dict get $row latest]] [range [dict get $row low] [dict get $row high]] \
        [expr {!$over ? "PASS" : [llength [dict get $row pins]] == 1 ? "FAIL" : "FAIL, $over over"}]]
}
list_table $stream {"Sink or group" Clock Sinks "Arrival (ps)" "Offset (ps)" "Insertion cap"} $table

puts $stream "2 Domain means"
puts $stream "--------------"
puts $stream ""
puts $stream "The mean arrivals of each domain at both corners are listed in the next table."
puts $stream "The offsets of section 1 are taken from the late mean at SS."
puts $stream ""
set table {}
foreach clock $clock_domains {
    if {![dict exists $corner_means $clock]} {
        continue
    }
    set cells [list $clock]
    foreach corner {SS FF} {
        foreach side {early late} {
            lappend cells [ps [dict get $corner_means $clock $corner $side]]
        }
    }
    lappend table $cells
}
list_table $stream {Clock "SS early (ps)" "SS late (ps)" "FF early (ps)" "FF late (ps)"} $table

puts $stream "3 Paths"
puts $stream "-------"
puts $stream ""
puts $stream "The worst setup path launched or captured by each sink or group was found at SS, and the worst hold path at FF (0.77 V, 0 C)."
puts $stream "The slack without the offset is that of the same path with the sink clocked at the mean of its domain at that corner, early or late as the check takes it."
puts $stream "The common-path credit of the path is kept."
puts $stream "The paths are listed in the next table."
puts $stream ""
set table {}
foreach row $results {
    set setup [dict get $row setup]
    set hold  [dict get $row hold]
    lappend table [list "``[dict get $row name]``" \
        [path_cell $setup] [slack_cell $setup slack] [slack_cell $setup without] \
        [path_cell $hold] [slack_cell $hold slack] [slack_cell $hold without]]
}
list_table $stream {"Sink or group" "Setup path at SS" "Slack (ps)" "Without offset (ps)" \
    "Hold path at FF" "Slack (ps)" "Without offset (ps)"} $table

puts $stream "4 Reasons"
puts $stream "---------"
puts $stream ""
puts $stream "The reasons are kept with the scheduled offsets in ``$offsets``."
puts $stream "The program-port registers are held to an arrival of [ps $program_latency_min_ps] to [ps $program_latency_max_ps] ps rather than to an offset."
puts $stream "The reasons are listed in the next table."
puts $stream ""
set table {}
foreach group $groups {
    set name [dict get $group name]
    lappend table [list $name [llength [dict get $members $name]] [ps [dict get $group offset_ps]] \
        [regsub -all {\s+} [string trim [dict get $group reason]] " "]]
}
lappend table [list program_port [llength $port_pins] \
    "arrival [ps $program_latency_min_ps] to [ps $program_latency_max_ps]" \
    [expr {$port_reason eq "" ? "none recorded" : [regsub -all {\s+} $port_reason " "]}]]
list_table $stream {Group Sinks "Intended (ps)" Reason} $table
close $stream

puts "offset table: [llength $results] rows in $rst_path, $failed failed"
exit [expr {$failed ? 1 : 0}]
