# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees, macro clock hookup and two-corner repair
# ------------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/5_place.odb

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The macros have one typical view, read in both corners.
define_corners slow fast
foreach lib $liberty_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, so it is estimated at M5's 19 ohm/um to avoid oversizing it.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# Placement left each clock mux near the middle of its domain, so the port
# drove 140 um of wire. Each mux is moved beside its functional clock pin and
# given the stronger SLVT drive, since the port, the mux and the trunk took
# 80 ps of the insertion budget on the routed layout of run full_pass_second.
# clk_scan then has the long wire, which shift mode can afford.
#
# The root cells draw the largest current of the block. On the routed layout
# of run full_pass_fourth the clk_core mux and trunk buffer stood 2 um from
# the east edge, in the top row under the merged-page macro's halo, where the
# core grid's M5 straps end and past the last strap; their rails reached the
# grid only through the rows below, and VSS dropped 3.99% there. Each root
# is now kept root_clearance from the core edge and from every macro halo,
# among rows that the straps cross on both sides.
set root_clearance [expr {round(6.0 * [$block getDefUnits])}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $root_clearance}] [expr {[$box yMin] - $root_clearance}] \
                                  [expr {[$box xMax] + $root_clearance}] [expr {[$box yMax] + $root_clearance}]]
    }
}
proc in_macro_clearance {x y boxes} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return $box
        }
    }
    return ""
}
foreach {mux port} {u_clock_core clk_core u_clock_fab clk_fab u_clock_llr clk_llr} {
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + $root_clearance), [$core xMax] - $root_clearance)}]
    set y [expr {min(max($y, [$core yMin] + $root_clearance), [$core yMax] - $root_clearance)}]
    # Out of a macro's clearance by the shorter way along the port's edge
    set box [in_macro_clearance $x $y $macro_boxes]
    set moves 0
    while {$box ne "" && $moves < 8} {
        lassign $box x1 y1 x2 y2
        set port_edge_vertical [expr {abs($x - [$core xMin]) <= $root_clearance || abs($x - [$core xMax]) <= $root_clearance}]
        if {$port_edge_vertical} {
            set y [expr {($y - $y1 < $y2 - $y) ? $y1 : $y2}]
        } else {
            set x [expr {($x - $x1 < $x2 - $x) ? $x1 : $x2}]
        }
        set box [in_macro_clearance $x $y $macro_boxes]
        incr moves
    }
    if {$box ne ""} {
        error "no place for the $port root clear of the macros"
    }
    puts [format "%s root at (%.2f, %.2f) um" $port [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
    [$block findInst $mux.u_mux] swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
    foreach cell {u_mux u_select_inverter} {
        set inst [$block findInst $mux.$cell]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# The gates drive the wire to their own tree's root. At x1 that took 110 ps
# of slew at FF, and every ungated register was delayed to match, so each
# gate gets the x4 cell. The RTL's gates are RVT, because only RVT has a
# simulation model, and took 66 ps to their registers in a trial. LVT gates
# still took 40 to 50 ps on the tree stage of run full_pass_seventh, and the
# gated clusters were the latest of clk_core, so every gate becomes SLVT.
foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
    }
}

# Register clock pins of a domain, without the macros and the clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match *u_macro* [get_full_name $pin]] &&
            ![string match ICG* [get_property [get_cells -of $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Buffers that placement repair put on clock nets would be taken as sinks.
set clock_net_buffers {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[llength [get_property [get_pins [$inst getName]/A] clocks]]} {
        lappend clock_net_buffers [$inst getName]
    }
}
if {[llength $clock_net_buffers]} {
    remove_buffers {*}$clock_net_buffers
}
detailed_placement

# Each tree hangs from a BUFx24 beside its mux, which drives the trunk to
# the tree's root. Without it the mux drove the trunk itself (210 ps slew
# at SS). The tree builder moves both cells to the middle of the clk_scan
# sinks unless they are locked.
set locked {}
set root_nets {}
foreach mux {u_clock_core u_clock_fab u_clock_llr} {
    set mux_inst [$block findInst $mux.u_mux]
    lassign [$mux_inst getLocation] x y
    set location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net [get_nets -of [get_pins $mux.u_mux/Y]] \
        -location $location -buffer_name ${mux}_trunk
    foreach iterm [[[$mux_inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend locked [$iterm getInst]
        }
    }
    lappend locked $mux_inst
    foreach iterm [[[$mux_inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend root_nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own and clocks them far
# from the registers, so their clock pins are taken off before the build and
# hung on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        lappend macro_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Clock gate cloning
# ------------------------------------------------------------------------------

# Synthesis gives one gate to each enable, and the largest drive 1,152
# registers over 110 x 70 um. The tree builder then hangs a deep tree under
# such a gate and delays every other branch to match it: run
# clock_tree_first had five balancing buffers on the ungated branches and
# 581 ps of insertion. Each gate with more than clone_limit sinks is split
# into copies, one for each group of sinks cut by location, so that gating
# happens near the leaves and the tree above the gates is shared. The copies
# share the original's clock, enable and scan_en nets, so each register's
# gating function is unchanged.
set clone_limit 24

# A group of registers spread along a datapath was still up to 185 um wide
# in run full_pass_first, and its gate, with no tree below it, gave 281 ps
# of clock slew. A group is therefore also split while its width and height
# add up to more than clone_span.
set clone_span [expr {30.0 * [$block getDefUnits]}]

proc split_sinks {sinks limit span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_sinks [lrange $sorted $half end] $limit $span]]
}

# A gate that drives gates took 80 ps with 19 of them on the routed layout
# of run full_pass_fifth, and their registers were clocked 80 ps after the
# domain mean. Its gate loads are split apart from its registers, at most
# nested_clone_limit to a copy, since a gate's clock pin loads like about
# five registers. Such gates are split last, once the gates below them have
# their copies.
set nested_clone_limit 5
proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}
set leaf_gates {}
set upper_gates {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    set drives_gate 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
            set drives_gate 1
        }
    }
    if {$drives_gate} {
        lappend upper_gates $inst
    } else {
        lappend leaf_gates $inst
    }
}

set clone_count 0
set cloned_gates 0
foreach inst [concat $leaf_gates $upper_gates] {
    set gclk [[$inst findITerm GCLK] getNet]
    set gate_sinks {}
    set register_sinks {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {[is_gate [$iterm getInst]]} {
                lappend gate_sinks [list $iterm $x $y]
            } else {
                lappend register_sinks [list $iterm $x $y]
            }
        }
    }
    set groups {}
    if {[llength $gate_sinks]} {
        set groups [split_sinks $gate_sinks $nested_clone_limit $clone_span]
    }
    if {[llength $register_sinks]} {
        set groups [concat $groups [split_sinks $register_sinks $clone_limit $clone_span]]
    }
    if {![llength $groups]} {
        continue
    }
    if {[llength $groups] == 1} {
        continue
    }
    incr cloned_gates
    set name [$inst getName]
    set first 1
    foreach group $groups {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set cx [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set cy [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
        if {$first} {
            set gate $inst
            set first 0
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] ${name}_clone_$clone_count]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gclk getName]_clone_$clone_count]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        $gate setLocation $cx $cy
        $gate setPlacementStatus PLACED
    }
}
global_connect
detailed_placement
puts "clock gates cloned $cloned_gates, copies added $clone_count"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Only the three root nets get a tree. A clock gate is then a sink like a
# register, and drives its own group of at most clone_limit registers with
# no tree below it; the gates are moved up the tree afterwards to make up
# for their delay. With a tree under each gate, the builder's balancing
# buffers gave 550 ps of insertion and 110 ps of skew in a trial on the
# placement of run clock_tree_first.
# SLVT buffers took the clk_core mean from 430 to 392 ps in trials on this
# placement, for 0.8% of the cells.
set clock_buffer BUFx12_ASAP7_75t_SL
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -clk_nets [lmap net $root_nets {$net getName}] \
    -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load


# ------------------------------------------------------------------------------
# Clock gates moved up the tree
# ------------------------------------------------------------------------------

# A gate's registers lag the registers beside them by the gate's delay. Each
# gate on a tree net is moved to the net above it, or the one above that,
# where its registers' mean arrival lands nearest the mean of its domain's
# ungated registers. Only nets whose buffer is within 30 um are taken, so
# the move adds little wire to the upper tree.
proc driver_master {pin} {
    set net [get_nets -of $pin]
    set driver [get_pins -of $net -filter "direction==output"]
    if {![llength $driver]} {
        return ""
    }
    return [get_property [get_cells -of $driver] ref_name]
}
proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc gate_registers {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        if {[string match ICG* [[$sink getMaster] getName]]} {
            set pins [concat $pins [gate_registers $sink]]
        } else {
            lappend pins "[$sink getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set ungated_mean {}
foreach clock {clk_core clk_fab clk_llr} {
    set arrivals {}
    foreach pin [register_clock_pins $clock] {
        if {[string match BUF* [driver_master $pin]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    dict set ungated_mean $clock [mean_of $arrivals]
}

set gate_moves {}
set gate_limit [expr {30.0 * [$block getDefUnits]}]

# A move adds a load to the upper net and slows every branch below it. In
# run full_pass_fifth 43 gates went to one level-4 net, which then drove 58
# loads with 154 ps of slew on the routed layout, and its registers were the
# latest of the block. A net takes moved gates only up to move_load_limit
# loads, about the tree builder's own leaf fanout.
set move_load_limit 16
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clk [$inst findITerm CLK]
    set feed [$clk getNet]
    set driver [[$feed getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set registers [gate_registers $inst]
    if {![llength $registers]} {
        continue
    }
    set clock [get_name [lindex [get_property [get_pins [lindex $registers 0]] clocks] 0]]
    set lag [expr {[mean_of [lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]] \
        - [dict get $ungated_mean $clock]}]
    set here [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lassign [$inst getLocation] gate_x gate_y
    set best $feed
    set best_miss [expr {abs($lag)}]
    set net $feed
    for {set up 0} {$up < 2} {incr up} {
        set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        set parent_driver [[$parent getFirstOutput] getInst]
        if {![string match BUF* [[$parent_driver getMaster] getName]]} {
            break
        }
        lassign [$parent_driver getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_limit} {
            break
        }
        if {[net_loads $parent] >= $move_load_limit} {
            set net $parent
            continue
        }
        set arrival [get_property [get_pins [$parent_driver getName]/Y] arrival_max_rise]
        set miss [expr {abs($lag - ($here - $arrival))}]
        if {$miss < $best_miss} {
            set best $parent
            set best_miss $miss
        }
        set net $parent
    }
    if {$best ne $feed} {
        $clk disconnect
        $clk connect $best
        lappend gate_moves [$inst getName]
    }
}
unset_case_analysis [get_ports test_mode]
puts "clock gates moved up the tree: [llength $gate_moves]"

# ------------------------------------------------------------------------------
# Late branches fed earlier
# ------------------------------------------------------------------------------

# The cluster balance delays early clusters, but it can take a late one up
# by one net only, within 40 um and below the load limit. On the routed
# layout of run release_1_0, 898 clk_core registers arrived after 350 ps, in
# 73 clusters: most sat behind two clock gates in a row (the program bank's
# gate and the gates below it, about 40 ps each), the rest behind a gate on a
# leaf net of up to 117 um. The tree stage had put them 35 to 50 ps after
# the median, and the move limits left them there (Hyalite-RMW Design
# Review, section 7, fault 5).
#
# A branch is a leaf buffer, or the topmost clock gate whose clock comes from
# a buffer; a gate behind another gate keeps its clock pin, which carries the
# upper gate's enable. Each branch whose latest register lands more than
# late_ceiling after its domain's median gets a feed buffer of its own: a
# BUFx12 beside the driver of an earlier tree net, driving the branch's
# input, picked so that the latest register lands late_goal after the
# median. The feed adds one load and no wire to the upper net.
set late_ceiling 10.0
set late_goal 0.0
set late_tolerance 8.0
set late_reach [expr {120.0 * [$block getDefUnits]}]

# A feed buffer stands beside the driver of its net, so it adds about 1 fF
# and no wire. Nets at the move limit still take a few.
set feed_load_limit [expr {$move_load_limit + 4}]
set late_delay 25.0
set late_wire_delay 0.30

proc branch_input {pin} {
    # The input pin of the branch above a register clock pin: the clock pin
    # of the topmost gate on a buffer's net, or the input of the leaf buffer.
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$driver findITerm CLK]
        } elseif {[string match BUF* $master]} {
            return [$driver findITerm A]
        } else {
            return ""
        }
        set net [$input getNet]
        set upper [[$net getFirstOutput] getInst]
        if {![string match ICG* [[$upper getMaster] getName]]} {
            return $input
        }
    }
}
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}
proc feed_distance {net x y} {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    return [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / [[ord::get_db_block] getDefUnits]}]
}
proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
proc net_arrival {net} {
    return [pin_arrival [$net getFirstOutput]]
}

proc median_of {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set late_feeds {}
set_case_analysis 0 [get_ports test_mode]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set picks 0
    set late_count 0
    foreach root $root_nets {
        set trunk [[[$root getFirstOutput] getInst] getName]
        set clock ""
        foreach {prefix domain} {u_clock_core_ clk_core u_clock_fab_ clk_fab u_clock_llr_ clk_llr} {
            if {[string match ${prefix}* $trunk]} {
                set clock $domain
            }
        }
        if {$clock eq ""} {
            error "root net [$root getName] is driven by $trunk, not by a trunk buffer"
        }
        set arrivals {}
        set branches {}
        foreach pin [register_clock_pins $clock] {
            set arrival [get_property $pin arrival_max_rise]
            lappend arrivals $arrival
            set input [branch_input $pin]
            if {$input eq ""} {
                continue
            }
            set key [[$input getInst] getName]
            if {![dict exists $branches $key] || [dict get $branches $key] < $arrival} {
                dict set branches $key $arrival
            }
        }
        set median [median_of $arrivals]
        # Feeds hang on upper nets only. On a leaf net, whose buffer may be
        # fed again later, they chained up to four feeds deep in a trial.
        set candidates {}
        foreach net [tree_nets $root] {
            set driver [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$driver getMaster] getName]] ||
                [string match clock_balance_* [$driver getName]] ||
                [string match clock_early_feed_* [$driver getName]]} {
                continue
            }
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                    set leaf 1
                    break
                }
            }
            if {!$leaf} {
                lappend candidates $net
            }
        }
        dict for {name latest} $branches {
            set excess [expr {$latest - $median - $late_goal}]
            if {$latest - $median <= $late_ceiling && ![dict exists $late_feeds $name]} {
                continue
            }
            if {abs($excess) <= $late_tolerance} {
                continue
            }
            incr late_count
            set inst [$block findInst $name]
            set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
            set here [pin_arrival $input]
            set want [expr {$here - $excess}]
            lassign [$inst getLocation] x y
            set delay $late_delay
            if {[dict exists $late_feeds $name]} {
                # Measured delay of this branch's own feed, less its wire term
                set feed_buffer [dict get $late_feeds $name]
                set feed_net [[$feed_buffer findITerm A] getNet]
                set distance [feed_distance $feed_net $x $y]
                set delay [expr {$here - [net_arrival $feed_net] - $late_wire_delay * $distance}]
            }
            # Nets below the branch would close a loop.
            set below {}
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set below [tree_nets [[$inst findITerm Y] getNet]]
            }
            set best ""
            foreach net $candidates {
                if {$net in $below} {
                    continue
                }
                if {[net_loads $net] >= $feed_load_limit} {
                    continue
                }
                set arrival [net_arrival $net]
                if {$arrival >= $here && ![dict exists $late_feeds $name]} {
                    continue
                }
                set distance [feed_distance $net $x $y]
                if {$distance * [$block getDefUnits] > $late_reach} {
                    continue
                }
                set miss [expr {abs($arrival + $delay + $late_wire_delay * $distance - $want)}]
                if {$best eq "" || $miss < $best_miss} {
                    set best $net
                    set best_miss $miss
                }
            }
            # A pick that lands no nearer the goal than the branch is now
            # would only add a buffer and its wire.
            if {$best eq "" || $best_miss > abs($excess) - 4.0} {
                continue
            }
            if {[dict exists $late_feeds $name]} {
                set feed_buffer [dict get $late_feeds $name]
                if {[[$feed_buffer findITerm A] getNet] eq $best} {
                    continue
                }
                [$feed_buffer findITerm A] disconnect
                [$feed_buffer findITerm A] connect $best
            } else {
                set index [dict size $late_feeds]
                set feed_buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] clock_early_feed_$index]
                set feed_net [odb::dbNet_create $block clock_early_feed_net_$index]
                $feed_net setSigType CLOCK
                $input disconnect
                [$feed_buffer findITerm A] connect $best
                [$feed_buffer findITerm Y] connect $feed_net
                $input connect $feed_net
                $feed_buffer setPlacementStatus PLACED
                dict set late_feeds $name $feed_buffer
            }
            lassign [[[$best getFirstOutput] getInst] getLocation] fx fy
            $feed_buffer setLocation $fx $fy
            incr picks
        }
    }
    puts "late branch round $round: $late_count branches off the goal, $picks picks"
    global_connect
    detailed_placement
    if {!$picks} {
        break
    }
}
unset_case_analysis [get_ports test_mode]
puts "late branches fed earlier: [dict size $late_feeds]"

# ------------------------------------------------------------------------------
# Cluster balance
# ------------------------------------------------------------------------------

# Each register hangs from a leaf buffer or a clock gate, its cluster. In a
# trial on this placement the gated and ungated clusters of clk_fab stood
# 90 ps apart, and clk_core spread over 145 ps. Each cluster whose mean
# arrival is more than 12 ps from the domain's median gets delay buffers
# ahead of its driver when early, or its driver moved one net up the tree
# when late and the upper buffer is within 40 um. Two rounds, the second on
# the arrivals measured after the first.
set delay_buffer BUFx2_ASAP7_75t_L
proc register_clusters {clock} {
    set clusters {}
    foreach pin [register_clock_pins $clock] {
        set driver [get_pins -of [get_nets -of $pin] -filter "direction==output"]
        set driver [[sta::sta_to_db_inst [get_cells -of $driver]] getName]
        dict lappend clusters $driver [list $pin [get_property $pin arrival_max_rise]]
    }
    return $clusters
}

# A driver is a plain leaf when its net feeds only its cluster's registers.
# Delay or a move ahead of any other driver would shift the branches below
# it too, so there the cluster's registers get a buffer of their own first,
# and a late cluster is left alone.
set balance_buffers 0
set balance_moves 0
set step_estimate 18.0
set move_limit [expr {40.0 * [$block getDefUnits]}]
for {set round 0} {$round < 2} {incr round} {
    set_case_analysis 0 [get_ports test_mode]
    estimate_parasitics -placement
    set edits {}
    foreach clock {clk_core clk_fab clk_llr} {
        set clusters [register_clusters $clock]
        set all {}
        dict for {driver members} $clusters {
            set all [concat $all [lmap member $members {lindex $member 1}]]
        }
        set median [median_of $all]
        dict for {driver members} $clusters {
            set lag [expr {[mean_of [lmap member $members {lindex $member 1}]] - $median}]
            if {abs($lag) > 12.0} {
                lappend edits [list $driver $lag [lmap member $members {lindex $member 0}]]
            }
        }
    }
    unset_case_analysis [get_ports test_mode]
    puts "cluster balance round $round: [llength $edits] clusters off the median"
    foreach edit $edits {
        lassign $edit driver lag pins
        set inst [$block findInst $driver]
        set master [[$inst getMaster] getName]
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        set loads 0
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set leaf [expr {$loads == [llength $pins]}]
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
        if {$lag < 0} {
            set count [expr {min(6, max(1, round(-$lag / $step_estimate)))}]
            if {$leaf} {
                set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
            } else {
                insert_buffer -buffer_cell $clock_buffer -net [get_nets -of [lindex $pins 0]] -load_pins $pins \
                    -location $location -buffer_name clock_balance_$balance_buffers
                set pin [get_pins clock_balance_$balance_buffers/A]
                incr balance_buffers
                incr count -1
            }
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $delay_buffer -net [get_nets -of $pin] -load_pins $pin \
                    -location $location -buffer_name clock_balance_$balance_buffers
                incr balance_buffers
            }
        } elseif {$leaf} {
            set net [$input getNet]
            set upper [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$upper getMaster] getName]] || [string match clock_balance_* [$upper getName]] ||
                [string match clock_early_feed_* [$upper getName]]} {
                continue
            }
            set parent [[$upper findITerm A] getNet]
            set parent_driver [[$parent getFirstOutput] getInst]
            lassign [$parent_driver getLocation] px py
            if {![string match BUF* [[$parent_driver getMaster] getName]] ||
                abs($px - $x) + abs($py - $y) > $move_limit ||
                [net_loads $parent] >= $move_load_limit} {
                continue
            }
            # A move gains one buffer and its wire, which can be more than
            # twice the lag, and would then leave the cluster further off.
            set gain [expr {[get_property [get_pins [$upper getName]/Y] arrival_max_rise] -
                            [get_property [get_pins [$parent_driver getName]/Y] arrival_max_rise]}]
            if {$gain > 2.0 * $lag} {
                continue
            }
            $input disconnect
            $input connect $parent
            incr balance_moves
        }
    }
    detailed_placement
}
puts "cluster balance: $balance_buffers buffers, $balance_moves moves"

# ------------------------------------------------------------------------------
# Macro clock pins back on
# ------------------------------------------------------------------------------

# Register latency at SS, for the macro offset, with the functional clocks
# at the roots
proc mean_register_arrival {clock} {
    return [mean_of [lmap pin [register_clock_pins $clock] {get_property $pin arrival_max_rise}]]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set register_mean [mean_register_arrival clk_core]

# Each macro gets two buffers of its own: a feed buffer beside the driver of
# its tree net and a pin buffer at its clock pin. Pin buffers alone left
# stubs that delayed register branches by about 100 ps in run
# full_pass_first, and a feed buffer alone took up to 112 ps through the
# wire into pins of 25 to 50 fF on the placement of run full_pass_sixth.
#
# The feed is the tree net whose arrival, with the delay of the pair, lands
# nearest 60 ps ahead of the register mean. The early clock brings read data
# out sooner and gives the macro inputs the 50 ps of hold that their Liberty
# asks for. Tree delay at FF is about 0.64 of that at SS, so 40 ps at SS left
# about 26 ps at FF, short of that hold beside an early launching cluster,
# and 60 ps leaves about 38. The long feeds below keep less, 7 to 32 ps at
# FF on that placement, because their wire does not speed up at FF.
set macro_offset -60.0

# Any net that a tree buffer drives within macro_reach of the clock pin is a
# candidate. The macros stand at the core edges: for 12 of them the nets
# above the nearest leaf buffer, once the only candidates, arrived 25 to 43
# ps after the target before any buffer delay, and for 7 the nearest net
# that arrives by about 200 ps is 117 to 162 um away. A long wire now ends at
# the pin buffer rather than at the pin.
set macro_reach [expr {200.0 * [$block getDefUnits]}]

# Register tree nets
set tree_feeds {}
foreach net [tree_nets [$block findNet [lindex $macro_pins 0 1]]] {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getMaster] eq [$db findMaster $clock_buffer] && ![string match clock_early_feed_* [$driver getName]]} {
        lappend tree_feeds $net
    }
}

# The feed buffer stays a BUFx12, since a BUFx24 there loads the upper tree
# twice as much: it moved the register mean by 7.7 ps against 4.0 in a
# trial. Pair delay at SS in the same trials: about 50 ps, plus 0.45 ps per
# um from the feed driver to the pin buffer.
set macro_buffer BUFx24_ASAP7_75t_SL
set macro_pair_delay 50.0
set macro_wire_delay 0.45
proc pick_feed {candidates delay target} {
    global macro_wire_delay
    set feed ""
    foreach candidate $candidates {
        lassign $candidate net distance
        set driver [[$net getFirstOutput] getInst]
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        set miss [expr {abs($arrival + $delay + $macro_wire_delay * $distance - $target)}]
        if {$feed eq "" || $miss < $feed_miss} {
            set feed $net
            set feed_miss $miss
        }
    }
    return $feed
}

# Candidate feeds within reach
set macro_candidates {}
foreach entry $macro_pins {
    set iterm [lindex $entry 0]
    set macro [[$iterm getInst] getName]
    if {[dict exists $macro_candidates $macro]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set candidates {}
    set nearest ""
    foreach net $tree_feeds {
        set distance [feed_distance $net $x $y]
        if {$distance * [$block getDefUnits] <= $macro_reach} {
            lappend candidates [list $net $distance]
        }
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $net $distance]
        }
    }
    if {![llength $candidates]} {
        set candidates [list $nearest]
    }
    dict set macro_candidates $macro $candidates
}

# First pick and the buffer pairs
set target [expr {$register_mean + $macro_offset}]
set macro_buffers {}
foreach entry $macro_pins {
    set iterm [lindex $entry 0]
    set macro [[$iterm getInst] getName]
    if {[dict exists $macro_buffers $macro]} {
        $iterm connect [lindex [dict get $macro_buffers $macro] 2]
        continue
    }
    set feed [pick_feed [dict get $macro_candidates $macro] $macro_pair_delay $target]
    set index [dict size $macro_buffers]
    set feed_buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] macro_clock_feed_$index]
    set link [odb::dbNet_create $block macro_clock_link_$index]
    set pin_buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $link setSigType CLOCK
    $net setSigType CLOCK
    [$feed_buffer findITerm A] connect $feed
    [$feed_buffer findITerm Y] connect $link
    [$pin_buffer findITerm A] connect $link
    [$pin_buffer findITerm Y] connect $net
    lassign [[[$feed getFirstOutput] getInst] getLocation] x y
    $feed_buffer setLocation $x $y
    $feed_buffer setPlacementStatus PLACED
    lassign [$iterm getAvgXY] found x y
    $pin_buffer setLocation $x $y
    $pin_buffer setPlacementStatus PLACED
    $iterm connect $net
    dict set macro_buffers $macro [list $feed_buffer $pin_buffer $net $iterm]
}
global_connect
detailed_placement

# Re-picks on the measured delay of each pair, against the register mean
# with the macros on. Placement leaves a pin buffer up to 50 um from a pin
# between two macros, so the wire term runs from the feed driver to the pin
# buffer. A macro within macro_tolerance of the target keeps its feed, since
# every move shifts the mean a little.
set macro_tolerance 10.0
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set target [expr {[mean_register_arrival clk_core] + $macro_offset}]
    set moves 0
    set outside 0
    dict for {macro buffers} $macro_buffers {
        lassign $buffers feed_buffer pin_buffer net iterm
        set latency [get_property [get_pins $macro/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {abs($latency - $target) <= $macro_tolerance} {
            continue
        }
        incr outside
        if {$round == 4} {
            continue
        }
        set feed [[$feed_buffer findITerm A] getNet]
        lassign [$pin_buffer getLocation] x y
        set feed_arrival [get_property [get_pins [[[$feed getFirstOutput] getInst] getName]/Y] arrival_max_rise]
        set delay [expr {$latency - $feed_arrival - $macro_wire_delay * [feed_distance $feed $x $y]}]
        set candidates [lmap candidate [dict get $macro_candidates $macro] {
            list [lindex $candidate 0] [feed_distance [lindex $candidate 0] $x $y]
        }]
        set better [pick_feed $candidates $delay $target]
        if {$better ne $feed} {
            [$feed_buffer findITerm A] disconnect
            [$feed_buffer findITerm A] connect $better
            lassign [[[$better getFirstOutput] getInst] getLocation] x y
            $feed_buffer setLocation $x $y
            incr moves
        }
    }
    puts "macro feed round $round: $outside macros off the target, $moves moves"
    if {!$moves} {
        break
    }
    detailed_placement
}
unset_case_analysis [get_ports test_mode]
detailed_placement

# ------------------------------------------------------------------------------
# Domain roots balanced for shift
# ------------------------------------------------------------------------------

# In shift mode clk_scan reaches all three trees through their muxes, and
# chains and synchronizers pass between domains. In run clock_tree_first the
# core tree stood 190 ps behind the fabric tree and hold missed by 192 ps on
# those paths. Buffers on the scan input of each earlier mux bring its mean
# register arrival to within 15 ps of the latest domain's, without touching
# the functional insertion.
set domain_pins {}
foreach clock {clk_core clk_fab clk_llr} {
    dict set domain_pins $clock [register_clock_pins $clock]
}
proc mean_scan_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set shift_means {}
foreach clock {clk_core clk_fab clk_llr} {
    dict set shift_means $clock [mean_scan_arrival [dict get $domain_pins $clock]]
}
set latest [tcl::mathfunc::max {*}[dict values $shift_means]]
set shift_buffers 0
foreach {clock mux} {clk_core u_clock_core clk_fab u_clock_fab clk_llr u_clock_llr} {
    set pin [get_pins $mux.u_mux/B1]
    lassign [[$block findInst $mux.u_mux] getLocation] x y
    set location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
    set mean [dict get $shift_means $clock]
    set count 0
    while {$latest - $mean > 15.0 && $count < 16} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of $pin] -load_pins $pin \
            -location $location -buffer_name ${mux}_scan_delay_$count
        incr count
        incr shift_buffers
        estimate_parasitics -placement
        set mean [mean_scan_arrival [dict get $domain_pins $clock]]
    }
    dict set shift_means $clock $mean
}
unset_case_analysis [get_ports test_mode]
detailed_placement
puts "shift balance: $shift_buffers buffers, means $shift_means"

set report [open $report_dir/4_cts_macro_clocks.txt w]
foreach entry $macro_pins {
    set iterm [lindex $entry 0]
    set net [$iterm getNet]
    set feed $net
    while {[string match macro_clock_* [$feed getName]]} {
        set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    }
    puts $report [format "%-36s %-5s %-22s %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [$feed getName]]
}
close $report

# ------------------------------------------------------------------------------
# Scan chains ordered by clock arrival
# ------------------------------------------------------------------------------

# Placement stitched each chain by location alone, so most links joined
# registers of two different leaf nets or clock gates. At FF a link's data
# takes about 30 ps (clock to QN) against about 5 ps of SI hold, 10 ps of
# uncertainty and the 10 ps repair margin, so a link whose capture register
# is clocked more than about 5 ps after its launch register needs a delay
# cell: on run full_pass_fourth's layout 8,700 hold-buffer chains (63% of the
# hold-buffer area, 6.4% of the cell area) sat on scan links. Now that the
# tree is built, each chain keeps its registers, its first and its last
# register, and is re-stitched cluster by cluster (a cluster is the
# registers of one leaf net or clock gate): from the cluster where the chain
# stands it goes to the nearest remaining cluster that is clocked no more
# than link_slack later, or, when there is none, to the latest remaining
# cluster. Inside a cluster it goes to the nearest register.
proc chain_next_register {net} {
    # The SI pin that a net feeds, directly or behind placement buffers
    set queue [list $net]
    for {set step 0} {$step < 16 && [llength $queue]} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}
proc feeds_pin {net pin} {
    # Whether a net reaches a pin, directly or behind buffers
    set queue [list $net]
    for {set step 0} {$step < 16 && [llength $queue]} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {$iterm eq $pin} {
                return 1
            }
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}
proc remove_unloaded_buffers {net} {
    # Buffers left with no load once the SI pins moved away
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set upper [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upper
    }
}

set link_slack 5.0
detailed_placement
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set chain_report [open $report_dir/4_cts_scan_chains.txt w]
puts $chain_report "chain  registers  clusters  later_links  wire_before_um  wire_after_um"
set reordered_total 0
for {set index 0} {$index < 16} {incr index} {
    set order {}
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    while {1} {
        set inst [chain_next_register $net]
        if {$inst eq ""} {
            break
        }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
        if {[llength $order] > 20000} {
            error "scan chain $index does not end"
        }
    }
    set gate [$block findInst scan_out_gate_$index]
    if {[llength $order] < 3 || ![feeds_pin [[[lindex $order end] findITerm QN] getNet] [$gate findITerm A]]} {
        error "scan chain $index could not be traced from scan_in\[$index\] to scan_out_gate_$index"
    }
    set first [lindex $order 0]
    set last  [lindex $order end]
    set middle [lrange $order 1 end-1]

    # Clusters by clock driver, with mean arrival and centroid
    set clusters {}
    foreach inst $middle {
        set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        dict lappend clusters [$driver getName] $inst
    }
    set info {}
    foreach name [dict keys $clusters] {
        set members [dict get $clusters $name]
        set sum 0.0
        set sx 0.0
        set sy 0.0
        foreach inst $members {
            set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [llength $members]
        dict set info $name [list [expr {$sum / $count}] [expr {$sx / $count}] [expr {$sy / $count}]]
    }

    # Cluster order
    set current_arrival [get_property [get_pins [$first getName]/CLK] arrival_max_rise]
    lassign [$first getLocation] cx cy
    set remaining [dict keys $info]
    set new_order [list $first]
    set later_links 0
    while {[llength $remaining]} {
        set best ""
        foreach name $remaining {
            lassign [dict get $info $name] arrival x y
            if {$arrival > $current_arrival + $link_slack} {
                continue
            }
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            foreach name $remaining {
                set arrival [lindex [dict get $info $name] 0]
                if {$best eq "" || $arrival > $best_arrival} {
                    set best $name
                    set best_arrival $arrival
                }
            }
            incr later_links
        }
        set remaining [lsearch -all -inline -not -exact $remaining $best]
        set current_arrival [lindex [dict get $info $best] 0]
        # Registers of the cluster, nearest first
        set members [dict get $clusters $best]
        lassign [[lindex $new_order end] getLocation] px py
        while {[llength $members]} {
            set pick ""
            foreach inst $members {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$pick eq "" || $distance < $pick_distance} {
                    set pick $inst
                    set pick_distance $distance
                }
            }
            lappend new_order $pick
            set members [lsearch -all -inline -not -exact $members $pick]
            lassign [$pick getLocation] px py
        }
        lassign [[lindex $new_order end] getLocation] cx cy
    }
    lappend new_order $last
    if {[llength $new_order] != [llength $order] || [lsort [lmap i $new_order {$i getName}]] ne [lsort [lmap i $order {$i getName}]]} {
        error "scan chain $index lost or gained registers in the new order"
    }

    # Link wire by Manhattan distance, before and after
    set wire_before 0.0
    set wire_after 0.0
    foreach chain_order [list $order $new_order] variable {wire_before wire_after} {
        for {set k 1} {$k < [llength $chain_order]} {incr k} {
            lassign [[lindex $chain_order [expr {$k - 1}]] getLocation] x1 y1
            lassign [[lindex $chain_order $k] getLocation] x2 y2
            set $variable [expr {[set $variable] + (abs($x2 - $x1) + abs($y2 - $y1)) / double([$block getDefUnits])}]
        }
    }

    # Re-stitch: every SI but the first register's moves to its new
    # predecessor's QN net, and buffers left without load go.
    set old_nets {}
    foreach inst [lrange $new_order 1 end] {
        set si [$inst findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
    for {set k 1} {$k < [llength $new_order]} {incr k} {
        [[lindex $new_order $k] findITerm SI] connect [[[lindex $new_order [expr {$k - 1}]] findITerm QN] getNet]
    }
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_unloaded_buffers $net
        }
    }
    incr reordered_total [llength $new_order]
    puts $chain_report [format "%5d  %9d  %8d  %11d  %14.0f  %13.0f" $index [llength $new_order] \
        [dict size $info] $later_links $wire_before $wire_after]
}
close $chain_report
unset_case_analysis [get_ports test_mode]
puts "scan chains re-stitched by clock arrival: $reordered_total registers"
detailed_placement

# ------------------------------------------------------------------------------
# Signal nets of the copied gates
# ------------------------------------------------------------------------------

# The copies load the enable and scan_en nets that placement had repaired,
# and in run full_pass_first 1,208 of their pins broke the slew limit, up
# to 1.77 ns. repair_design leaves the clock nets alone.
estimate_parasitics -placement
repair_design_flow
detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
source $flow_sdc

# ------------------------------------------------------------------------------
# Repair, setup at SS and hold at FF
# ------------------------------------------------------------------------------

repair_timing -setup -repair_tns 100 -verbose
# Hold repair is capped at 5% of the instances in buffers, because past
# about 4,000 buffers each one took seconds. The cap ends the command with
# RSZ-0060, which is no failure of the stage. The macro inputs need 50 ps at
# FF, where a BUFx2 gives 13 ps, so the HB delay cells, which the platform
# bars with the other fractional sizes, are freed for this step only. HB4
# gives 34 ps in 1.4 times the area.
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use $hold_cells
detailed_placement
estimate_parasitics -placement
repair_design_flow
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock wire spacing
# ------------------------------------------------------------------------------

# Every clock net above the registers (trunk, tree, gate feeds and macro
# feeds) keeps twice the minimum spacing, which lowers its coupling to
# neighbours. Double width would halve the resistance, but the kit's width
# tables allow only 1x and 5x on M2 to M7. Register leaf nets keep the
# default rule, because they are short and reach the M1 pins.
create_ndr -name clock_spaced \
    -width   {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
    -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set spaced_nets 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master] && ![string match AO22* $master]} {
        continue
    }
    set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {![llength $pin] || ![llength [get_property $pin clocks]]} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_spaced -net [$net getName]
        incr spaced_nets
    }
}
puts "clock nets with the spaced rule: $spaced_nets"

write_db $build_dir/4_1_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Setup at SS and hold at FF. Worst slack by clock, and total negative slack
# for the whole block, because summing every failing path of each clock took
# 20 minutes here.
set report [open $report_dir/4_cts_timing.txt w]
puts $report "clock      setup_wns    hold_wns  (ps)"
foreach clock {clk_core clk_fab clk_llr clk_scan} {
    set line [format "%-8s" $clock]
    foreach side {max min} {
        set worst [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
        set worst [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
        append line [format " %11.1f" $worst]
    }
    puts $report $line
}
puts $report ""
puts $report [format "setup tns (SS)  %12.1f ps" [total_negative_slack -corner slow -max]]
puts $report [format "hold tns (FF)   %12.1f ps" [total_negative_slack -corner fast -min]]

# Hold buffers and threshold mix
set hold_count 0
set hold_area 0.0
set cell_count 0
set cell_area 0.0
set slvt_count 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_count
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts $report ""
puts $report [format "cells          %8d  %10.1f um2" $cell_count $cell_area]
puts $report [format "hold buffers   %8d  %10.1f um2  %5.2f%%" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
puts $report [format "SLVT cells     %8d              %5.2f%%" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# Latency at SS, late, functional clocks only. The port registers of the
# program interface are listed one by one, the macros by their offset.
set_case_analysis 0 [get_ports test_mode]
puts $report ""
puts $report "clock      sinks     min     max    mean    skew  (ps, SS late)"
set register_mean {}
foreach clock {clk_core clk_fab clk_llr} {
    set arrivals [lmap pin [register_clock_pins $clock] {get_property $pin arrival_max_rise}]
    set mean [mean_of $arrivals]
    dict set register_mean $clock $mean
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-8s %7d %7.1f %7.1f %7.1f %7.1f" $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

puts $report ""
puts $report "shift mode mean register arrival (ps, SS late)"
set_case_analysis 1 [get_ports test_mode]
foreach clock {clk_core clk_fab clk_llr} {
    puts $report [format "%-8s %7.1f" $clock [mean_scan_arrival [dict get $domain_pins $clock]]]
}
set_case_analysis 0 [get_ports test_mode]

set prg_registers [concat \
    [get_fanin -to [get_ports {prg_tdata* prg_tuser* prg_tlast prg_tvalid}] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports prg_tready] -endpoints_only -only_cells]]
puts $report ""
puts $report "program port register                          latency  (ps, SS late)"
foreach cell [lsort -unique [lmap cell $prg_registers {get_full_name $cell}]] {
    set pin [get_pins -quiet $cell/CLK]
    if {[llength $pin]} {
        puts $report [format "%-46s %7.1f" $cell [get_property $pin arrival_max_rise]]
    }
}

puts $report ""
puts $report "macro clock pin                                latency  offset  (ps, SS late)"
foreach entry $macro_pins {
    set iterm [lindex $entry 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set latency [get_property [get_pins $name] arrival_max_rise]
    puts $report [format "%-46s %7.1f %7.1f" $name $latency [expr {$latency - [dict get $register_mean clk_core]}]]
}
close $report
