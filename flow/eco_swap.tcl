# ------------------------------------------------------------------------------
# eco_swap.tcl
# ECO by threshold-voltage swap on the routed layout: hold in every mode
# ------------------------------------------------------------------------------

# The cells of the kit's three flavours share their outline, pins and
# obstructions and differ only in the threshold layers, so a swap from SLVT
# to LVT or from LVT to RVT slows a cell without a new route. The stage
# runs in sessions chosen by SWAP_PHASE:
#   trim   the clk_core arrivals at SS in functional mode, before the hold
#          rounds. Every clock cell of the tree is SLVT, so a clock gate or
#          buffer can only be slowed, by about 6 to 22 ps a step at SS. It
#          slows the leaf cells of registers that arrive too early for the
#          skew bar or for the program-port window, and the buffers of
#          macros clocked earlier than their offset range, and where a leaf
#          has no step left, the clock cell above it that drives it alone;
#          never past the insertion cap, the latest register or the clock
#          slew bar, and never at a cost in setup; it writes SWAP_WRITE and its list to
#          SWAP_OUT.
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
if {$phase ni {trim scan apply}} {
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
# Trim: clk_core arrivals at SS in functional mode
# ------------------------------------------------------------------------------

if {$phase eq "trim"} {
    # The windows are the project's targets (scripts/targets/limits.tcl and
    # the macro group of scripts/targets/offsets.tcl), aimed at with a margin.
    source scripts/targets/limits.tcl
    namespace eval ::offsets_file {source scripts/targets/offsets.tcl}
    set macro_group ""
    foreach group $::offsets_file::scheduled_offsets {
        if {[dict get $group name] eq "sram_macros"} {
            set macro_group $group
        }
    }
    if {$macro_group eq ""} {
        error "eco_swap: the offsets file has no sram_macros group"
    }
    set macro_offset [dict get $macro_group offset_ps]
    # Aim this far inside every window, in ps
    set trim_margin 3.0
    # The sign-off bar for the slew at a clock pin is 60 ps at TT, and the
    # trim sees SS only. On the routed layout of run full_pass_eighth the
    # TT slew at a register clock pin was 0.66 to 0.77 of the SS slew (674
    # pins over 50 ps at SS), so a register keeps 60 / 0.8 = 75 ps at SS.
    # At the macro clock pins the ratio rose to 0.92, and they keep the
    # bar itself at SS.
    set register_slew_max 75.0
    set macro_slew_max    60.0

    foreach lib $liberty_files {
        read_liberty $lib
    }
    read_spef $::env(SWAP_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/${design}_func.sdc
    set_propagated_clock [all_clocks]
    set scale [expr {[sta::unit_scale time] / 1e-12}]
    set out [open $::env(SWAP_OUT) w]

    # clk_core sinks by the clock cell that drives them: the macro clock
    # pins, and the register clock pins, which are the other sequential
    # clock pins
    set macro_pins {}
    set macro_names {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]] {
            if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
                lappend macro_pins $pin
                dict set macro_names [get_full_name $pin] 1
            }
        }
    }
    set reg_pins {}
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk_core"
            && ![dict exists $macro_names [get_full_name $pin]]} {
            lappend reg_pins $pin
        }
    }
    # Pins are held as objects, since brackets in flattened names would
    # read as patterns.
    proc driver_of {pin} {
        set net [get_nets -of_objects $pin]
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            return ""
        }
        return [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
    }
    set reg_sinks {}
    foreach pin $reg_pins {
        dict lappend reg_sinks [driver_of $pin] $pin
    }
    set macro_sinks {}
    foreach pin $macro_pins {
        dict lappend macro_sinks [driver_of $pin] $pin
    }
    # Only a cell whose every load is one of these sinks is trimmed, since
    # a slower cell above a gate or buffer would move sinks that it does
    # not judge.
    proc load_count {name} {
        set cell [get_cells [string map {[ \\[ ] \\]} $name]]
        set count 0
        foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
            incr count [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
        }
        return $count
    }
    proc sink_count {name} {
        set count 0
        foreach sinks [list $::reg_sinks $::macro_sinks] {
            if {[dict exists $sinks $name]} {
                incr count [llength [dict get $sinks $name]]
            }
        }
        return $count
    }

    # Program-port registers, as the clock_insertion target finds them
    set program {}
    foreach path [find_timing_paths -to [get_ports $program_outputs] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        dict set program [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
    }
    foreach path [find_timing_paths -from [get_ports $program_inputs] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set program [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }

    proc late {pin} {
        expr {[get_property $pin arrival_max_rise] * $::scale}
    }
    proc early {pin} {
        expr {[get_property $pin arrival_min_rise] * $::scale}
    }
    proc slew {pin} {
        expr {[get_property $pin slew_max] * $::scale}
    }
    proc is_program {pin} {
        dict exists $::program [get_full_name [get_cells -of_objects $pin]]
    }
    # Latest and earliest arrival of the registers, their mean, the program
    # registers' window and the macros' offsets from the mean
    proc trim_figures {label} {
        set lmax -1e30
        set emin 1e30
        set sum 0.0
        set pmin 1e30
        set pmax -1e30
        foreach pin $::reg_pins {
            set l [late $pin]
            set e [early $pin]
            set lmax [expr {max($lmax, $l)}]
            set emin [expr {min($emin, $e)}]
            set sum [expr {$sum + $l}]
            if {[is_program $pin]} {
                set pmin [expr {min($pmin, $e)}]
                set pmax [expr {max($pmax, $l)}]
            }
        }
        set mean [expr {$sum / [llength $::reg_pins]}]
        set omin 1e30
        set omax -1e30
        foreach pin $::macro_pins {
            set o [expr {[late $pin] - $mean}]
            set omin [expr {min($omin, $o)}]
            set omax [expr {max($omax, $o)}]
        }
        set line [format "%-8s latest %.1f  earliest %.1f  skew %.1f  mean %.1f  program %.1f..%.1f  macros %+.1f..%+.1f  setup %.1f  slew %d  cap %d" \
            $label $lmax $emin [expr {$lmax - $emin}] $mean $pmin $pmax $omin $omax \
            [expr {[worst_slack -max] * $::scale}] \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
        puts $::out "figures $line"
        puts $line
        return [list $lmax $emin $mean]
    }

    lassign [trim_figures before] latest0 earliest0 mean0
    set setup_floor [expr {min(0.0, [worst_slack -max] * $scale)}]
    set slew_count [sta::max_slew_violation_count]
    set cap_count  [sta::max_capacitance_violation_count]
    set ceiling    [expr {min($latest0, $insertion_max_ps - $trim_margin)}]
    set skew_floor [expr {$latest0 - $skew_max_ps + $trim_margin}]
    set prg_floor  [expr {$program_latency_min_ps + $trim_margin}]
    set prg_top    [expr {$program_latency_max_ps - $trim_margin}]
    puts $out [format "limits ceiling %.1f  skew floor %.1f  program %.1f..%.1f" $ceiling $skew_floor $prg_floor $prg_top]

    # How far a cell's sinks lie below their floors (0 when none does)
    proc register_need {pins} {
        set need 0.0
        foreach pin $pins {
            set e [early $pin]
            set need [expr {max($need, $::skew_floor - $e)}]
            if {[is_program $pin]} {
                set need [expr {max($need, $::prg_floor - $e)}]
            }
        }
        return $need
    }
    proc register_fits {pins} {
        foreach pin $pins {
            set l [late $pin]
            if {$l > $::ceiling || ([is_program $pin] && $l > $::prg_top)} {
                return 0
            }
            if {[slew $pin] > $::register_slew_max} {
                return 0
            }
        }
        return 1
    }
    proc common_fits {} {
        expr {[worst_slack -max] * $::scale >= $::setup_floor
              && [sta::max_slew_violation_count] <= $::slew_count
              && [sta::max_capacitance_violation_count] <= $::cap_count}
    }

    # The clock cell that drives a cell's clock input, when that cell is
    # its only load, so that a step on it moves the same sinks and no
    # others (the feed buffers of the tree stage drive one gate each). It
    # is returned with the clock input that it drives.
    proc sole_parent {name} {
        set cell [get_cells [string map {[ \\[ ] \\]} $name]]
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {![sta::is_clock $pin]} {
                continue
            }
            set parent [driver_of $pin]
            if {$parent eq "" || [load_count $parent] != 1} {
                return {}
            }
            set master [get_property [get_cells [string map {[ \\[ ] \\]} $parent]] ref_name]
            if {![string match "BUF*" $master] && ![string match "ICG*" $master]} {
                return {}
            }
            return [list $parent $pin]
        }
        return {}
    }

    # The clock inputs between a parent and its sinks keep the macro bar,
    # since no register ratio was measured there.
    proc through_fits {through} {
        foreach pin $through {
            if {[slew $pin] > $::macro_slew_max} {
                return 0
            }
        }
        return 1
    }

    # Slows one cell a step at a time while its sinks still need it and fit.
    # When the cell has no slower flavour or its next one does not fit, the
    # trim goes on at its sole parent, judged on the same sinks and on the
    # clock inputs that it passes through.
    proc trim_cell {name pins need_proc fits_proc {through {}}} {
        set steps 0
        if {![llength $through] && [$need_proc $pins] > 0 && [load_count $name] != [sink_count $name]} {
            puts $::out [format "short %s  %.1f ps still needed, it drives other clock cells" $name [$need_proc $pins]]
            return 0
        }
        while {[set need [$need_proc $pins]] > 0} {
            set cell [get_cells [string map {[ \\[ ] \\]} $name]]
            set from [get_property $cell ref_name]
            set to [slower_master $from]
            if {$to eq "" || ![llength [get_lib_cells -quiet */$to]]} {
                set reason "no slower flavour"
            } else {
                replace_cell $cell [get_lib_cells */$to]
                set after [$need_proc $pins]
                if {[$fits_proc $pins] && [through_fits $through] && [common_fits]} {
                    puts $::out [format "trim %s %s %s  need %.1f -> %.1f ps" $name $from $to $need $after]
                    incr steps
                    continue
                }
                replace_cell $cell [get_lib_cells */$from]
                set reason "$to does not fit"
            }
            set parent [sole_parent $name]
            if {[llength $parent]} {
                lassign $parent parent pin
                puts $::out [format "parent %s %s  %.1f ps still needed, %s; its sole parent %s, %.1f ps slew at %s" \
                    $name $from $need $reason $parent [slew $pin] [get_full_name $pin]]
                incr steps [trim_cell $parent $pins $need_proc $fits_proc [concat $through [list $pin]]]
            } else {
                puts $::out [format "short %s %s  %.1f ps still needed, %s" $name $from $need $reason]
            }
            break
        }
        return $steps
    }

    set trims 0
    set order {}
    dict for {name pins} $reg_sinks {
        set need [register_need $pins]
        if {$need > 0} {
            lappend order [list $need $name]
        }
    }
    foreach entry [lsort -real -decreasing -index 0 $order] {
        set name [lindex $entry 1]
        if {$name eq ""} {
            continue
        }
        incr trims [trim_cell $name [dict get $reg_sinks $name] register_need register_fits]
    }

    # Macros, against the registers' mean after the register trims
    lassign [trim_figures registers] - - mean
    set macro_low  [expr {$macro_offset - $offset_tolerance_ps + $trim_margin}]
    set macro_high [expr {$macro_offset + $offset_tolerance_ps - $trim_margin}]
    proc macro_need {pins} {
        set need 0.0
        foreach pin $pins {
            set need [expr {max($need, $::macro_low - ([late $pin] - $::mean))}]
        }
        return $need
    }
    proc macro_fits {pins} {
        foreach pin $pins {
            if {[late $pin] - $::mean > $::macro_high} {
                return 0
            }
            if {[slew $pin] > $::macro_slew_max} {
                return 0
            }
        }
        return 1
    }
    dict for {name pins} $macro_sinks {
        if {$name ne ""} {
            incr trims [trim_cell $name $pins macro_need macro_fits]
        }
    }
    trim_figures after
    puts $out "trims $trims"
    close $out
    puts "eco_swap: trim, $trims steps"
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
