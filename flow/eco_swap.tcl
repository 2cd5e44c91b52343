# ------------------------------------------------------------------------------
# eco_swap.tcl
# ECO by threshold-voltage swap on the routed layout: hold in every mode
# ------------------------------------------------------------------------------

# The cells of the kit's three flavours share their outline, pins and
# obstructions and differ only in the threshold layers, so a swap from SLVT
# to LVT or from LVT to RVT slows a cell without a new route. The stage
# runs in sessions chosen by SWAP_PHASE:
#   scan   one mode (SWAP_MODE, func or shift) at one corner (SWAP_CORNER,
#          ss, tt or ff), with only that corner's views loaded. It lists
#          every hold endpoint under the margin, tries swaps in the timer
#          on the data path from the endpoint back towards the launch, keeps
#          those that help without costing setup, and writes them to
#          SWAP_OUT with the session's figures.
#   apply  applies every swap listed in SWAP_LISTS to SWAP_DB and writes
#          SWAP_WRITE.
# flow/eco_swap.sh drives the rounds until no session lists a swap.
source flow/platform.tcl

set phase $::env(SWAP_PHASE)
if {$phase ni {scan apply}} {
    error "eco_swap: unknown SWAP_PHASE $phase"
}

# Hold margin, in ps
set hold_margin 2.0
# Slower flavour of each
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc slower_master {name} {
    global slower
    foreach {from to} $slower {
        if {[string match "*$from" $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}

read_db $::env(SWAP_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Apply
# ------------------------------------------------------------------------------

if {$phase eq "apply"} {
    set applied 0
    set seen {}
    foreach list_file $::env(SWAP_LISTS) {
        set stream [open $list_file]
        foreach line [split [read $stream] "\n"] {
            if {[lindex $line 0] ne "swap"} {
                continue
            }
            lassign $line - name from to
            if {[dict exists $seen $name]} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco_swap: no instance $name"
            }
            set master [[$inst getMaster] getName]
            # Two sessions may ask for the same cell; it is swapped once,
            # from the master that the database holds.
            if {$master ne $from} {
                error "eco_swap: $name is $master, the list expects $from"
            }
            set new [$db findMaster $to]
            if {$new eq "NULL"} {
                error "eco_swap: no master $to"
            }
            if {![$inst swapMaster $new]} {
                error "eco_swap: swapMaster refused $name to $to"
            }
            dict set seen $name $to
            incr applied
            puts "swapped $name $from -> $to"
        }
        close $stream
    }
    puts "eco_swap: $applied cells swapped"
    write_db $::env(SWAP_WRITE)
    exit
}

# ------------------------------------------------------------------------------
# Scan: one mode at one corner
# ------------------------------------------------------------------------------

set mode   $::env(SWAP_MODE)
set corner [string toupper $::env(SWAP_CORNER)]
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_spef $::env(SWAP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc

# The setup that a swapped cell's paths must keep at this corner, in ps. A
# swap chosen at TT or FF must also leave room at SS, where the same cells
# are about twice as slow, so the guard grows towards the fast corner.
set setup_guard [dict get {SS 30.0 TT 60.0 FF 90.0} $corner]

set out [open $::env(SWAP_OUT) w]
proc figures {label} {
    global out
    set line [format "%-8s setup %8.1f ps  hold %8.1f ps  slew %d  cap %d" $label \
        [worst_slack -max] [worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $out "figures $line"
    puts $line
}
figures before

set slew_before [sta::max_slew_violation_count]
set cap_before  [sta::max_capacitance_violation_count]

# Worst setup slack through an output pin
proc setup_through {pin} {
    set worst 1e30
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1] {
        set worst [get_property $path slack]
    }
    return $worst
}

proc hold_ends {} {
    global hold_margin
    find_timing_paths -path_delay min -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack
}

# A swap changes the timing graph, so paths found before it are not read
# after it: each endpoint's path is found again, and pins and cells are
# held by name.
proc hold_path {end_name} {
    set end [get_pins -quiet $end_name]
    if {![llength $end]} {
        set end [get_ports $end_name]
    }
    lindex [find_timing_paths -to $end -path_delay min -group_path_count 1] 0
}

set swaps 0
set end_names [lmap path [hold_ends] {get_full_name [get_property $path endpoint]}]
puts $out "ends [llength $end_names]"
foreach end_name $end_names {
    set path [hold_path $end_name]
    set slack [get_property $path slack]
    puts $out [format "end %s %.2f" $end_name $slack]

    # The data path's driving pins, from the endpoint back to the launch
    set drivers {}
    foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
            lappend drivers [get_full_name $pin]
        }
    }
    # The launch flop's output is the last driver; flops are not swapped.
    foreach pin_name $drivers {
        if {$slack >= $hold_margin} {
            break
        }
        set pin [get_pins $pin_name]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        set to [slower_master [$master getName]]
        if {$to eq ""} {
            continue
        }
        set lib_cell [get_lib_cells */$to]
        if {![llength $lib_cell]} {
            continue
        }
        set before_setup [setup_through $pin]
        set from [$master getName]
        set name [$inst getName]
        replace_cell [get_cells $name] $lib_cell
        set new_slack [get_property [hold_path $end_name] slack]
        set after_setup [setup_through [get_pins $pin_name]]
        set keep [expr {$new_slack > $slack && $after_setup >= $setup_guard
                        && [sta::max_slew_violation_count] <= $slew_before
                        && [sta::max_capacitance_violation_count] <= $cap_before}]
        if {$keep} {
            puts $out [format "swap %s %s %s  hold %.2f -> %.2f  setup through %.1f -> %.1f" \
                $name $from $to $slack $new_slack $before_setup $after_setup]
            set slack $new_slack
            incr swaps
        } else {
            replace_cell [get_cells $name] [get_lib_cells */$from]
            puts $out [format "kept %s %s  hold %.2f -> %.2f  setup through %.1f -> %.1f" \
                $name $from $slack $new_slack $before_setup $after_setup]
        }
    }
    puts $out [format "result %s %.2f" $end_name $slack]
}
figures after
puts $out "swaps $swaps"
close $out
puts "eco_swap: $mode $corner, [llength $end_names] hold endpoints under $hold_margin ps, $swaps swaps"
