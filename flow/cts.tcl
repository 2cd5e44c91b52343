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
# given the stronger drive. clk_scan then has the long wire, which shift mode
# can afford.
foreach {mux port} {u_clock_core clk_core u_clock_fab clk_fab u_clock_llr clk_llr} {
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
    [$block findInst $mux.u_mux] swapMaster [$db findMaster AO22x2_ASAP7_75t_R]
    foreach cell {u_mux u_select_inverter} {
        set inst [$block findInst $mux.$cell]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# The gates drive the wire to their own tree's root. At x1 that took 110 ps
# of slew at FF, and every ungated register was delayed to match, so each
# gate gets the x4 cell of its own threshold voltage.
foreach inst [$block getInsts] {
    if {[regexp {^ICGx[123]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_$vt]
    }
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
foreach mux {u_clock_core u_clock_fab u_clock_llr} {
    set mux_inst [$block findInst $mux.u_mux]
    lassign [$mux_inst getLocation] x y
    set location [list [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets -of [get_pins $mux.u_mux/Y]] \
        -location $location -buffer_name ${mux}_trunk
    foreach iterm [[[$mux_inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend locked [$iterm getInst]
        }
    }
    lappend locked $mux_inst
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
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffer BUFx12_ASAP7_75t_L
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# ------------------------------------------------------------------------------
# Macro clock pins back on
# ------------------------------------------------------------------------------

# The ungated part of the register tree, found from its root through buffers
set leaf_buffers {}
set queue [list [$block findNet [lindex $macro_pins 0 1]]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match *DF* $master]} {
            set drives_register 1
        }
    }
    if {$drives_register} {
        lappend leaf_buffers [[$net getFirstOutput] getInst]
    }
}

# Register latency at SS, for the macro offset
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Each macro gets a buffer of its own at its clock pin. Its feed is the tree
# net, on the path up from the nearest leaf buffer, whose arrival plus about
# 55 ps of buffer and wire lands nearest 40 ps ahead of the registers. The
# early clock brings read data out sooner and gives the macro inputs the
# 50 ps of hold that their Liberty asks for.
set macro_offset  -40.0
set buffer_delay   55.0
set macro_buffers {}
foreach entry $macro_pins {
    set iterm [lindex $entry 0]
    set macro [$iterm getInst]
    if {[dict exists $macro_buffers [$macro getName]]} {
        $iterm connect [dict get $macro_buffers [$macro getName]]
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }

    set feed ""
    set net [[$best findITerm A] getNet]
    while {1} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        set miss [expr {abs($arrival + $buffer_delay - $register_mean - $macro_offset)}]
        if {$feed eq "" || $miss < $feed_miss} {
            set feed $net
            set feed_miss $miss
        }
        set net [[$driver findITerm A] getNet]
    }

    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    dict set macro_buffers [$macro getName] $net
}
global_connect
detailed_placement

set report [open $report_dir/4_cts_macro_clocks.txt w]
foreach entry $macro_pins {
    set iterm [lindex $entry 0]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    set feed [[$driver findITerm A] getNet]
    puts $report [format "%-36s %-5s %-22s %s" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [$feed getName]]
}
close $report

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
# Hold repair is capped at 5% of the instances in buffers. Past about 4,000
# buffers each one took seconds, and most of the misses are crossings that
# meet only on clk_scan, where the domains' trees stand up to 240 ps apart.
# The cap ends the command with RSZ-0060, which is no failure of the stage.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/4_1_cts.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Setup at SS and hold at FF, by clock
set report [open $report_dir/4_cts_timing.txt w]
puts $report "clock      setup_wns   setup_tns   hold_wns    hold_tns  (ps)"
foreach clock {clk_core clk_fab clk_llr clk_scan} {
    set line [format "%-8s" $clock]
    foreach side {max min} {
        set paths [find_timing_paths -path_group $clock -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
        }
        set worst [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
        set worst [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
        append line [format " %11.1f %11.1f" $worst $tns]
    }
    puts $report $line
}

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
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match *u_macro* [get_full_name $pin]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set register_mean $clock $mean
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-8s %7d %7.1f %7.1f %7.1f %7.1f" $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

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
