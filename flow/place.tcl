# ------------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ------------------------------------------------------------------------------

source flow/platform.tcl
source flow/scan_trace.tcl

read_db $build_dir/4_scan.odb
foreach lib $liberty_files {
    read_liberty $lib
}
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Timing-driven placement resizes in place and takes about a quarter of an
# hour on this block, longer than the landing checks can spend, so those
# place by wire length alone.
set place_density 0.60
if {$::env(PLACE_REPAIR)} {
    global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
} else {
    global_placement -density $place_density -pad_left 1 -pad_right 1
}

# ------------------------------------------------------------------------------
# Program-port output registers beside their pins
# ------------------------------------------------------------------------------

# The program port's outputs leave 570 ps after the clock edge (the 400 ps
# output budget and the 30 ps uncertainty), less the register's clock
# arrival. Placement put the prg_tuser registers beside their sources at the
# north edge, and on the routed layout of run full_pass_fourth prg_tuser[9]
# reached its pin on the east edge through 280 ps of buffered wire and missed
# by 150.0 ps. Each register that drives a prg_* output, with the inverters
# and buffers between it and the pin, is moved beside the pin; its input
# path has a whole cycle and takes the wire instead. Legalization follows
# with the scan chains.
set core [$block getCoreArea]
set port_cells 0
set port_registers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match prg_* [$bterm getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set chain {}
    set driver [[$bterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [llength $chain] < 4} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend chain $inst
        if {[string match SDFH* $master]} {
            incr port_registers
            break
        }
        if {![regexp {^(INV|BUF)} $master]} {
            set chain {}
            break
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
    if {![llength $chain] || ![string match SDFH* [[[lindex $chain end] getMaster] getName]]} {
        puts "program port: [$bterm getName] is not driven by a register through inverters or buffers, left in place"
        continue
    }
    set step 0
    foreach inst $chain {
        set x [expr {[$core xMax] - 2000 - 2500 * $step - ($port_registers % 3) * 1500}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2000)}]
        $inst setLocation $x $y
        incr step
        incr port_cells
    }
}
puts "program port: $port_registers output registers and [expr {$port_cells - $port_registers}] cells moved beside their pins"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Flops by domain, with the first stages of synchronizers marked
set flops {core {} fab {} llr {}}
set first_stage {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    set location [$inst getLocation]
    dict lappend flops $domain [list $inst [lindex $location 0] [lindex $location 1]]
    if {[is_first_stage $inst $domain]} {
        dict set first_stage [$inst getName] 1
    }
}

# Sixteen chains shared by flop count, at least one a domain.
set chain_count 16
set total 0
foreach domain {core fab llr} {
    incr total [llength [dict get $flops $domain]]
}
set shares {}
set assigned 0
foreach domain {core fab llr} {
    set count [llength [dict get $flops $domain]]
    set share [expr {max(1, int(double($chain_count) * $count / $total))}]
    dict set shares $domain $share
    incr assigned $share
}
while {$assigned < $chain_count} {
    set best ""
    foreach domain {core fab llr} {
        set load [expr {double([llength [dict get $flops $domain]]) / [dict get $shares $domain]}]
        if {$best eq "" || $load > $best_load} {
            set best $domain
            set best_load $load
        }
    }
    dict incr shares $best
    incr assigned
}

# Each domain is cut into strips by x, one a chain. A chain climbs the
# western half of its strip and comes back down the eastern half, so it
# starts and ends near the south edge with the scan ports.
set chains {}
foreach domain {core fab llr} {
    set members [lsort -real -index 1 [dict get $flops $domain]]
    set share [dict get $shares $domain]
    set size [expr {int(ceil(double([llength $members]) / $share))}]
    for {set index 0} {$index < $share} {incr index} {
        set strip [lrange $members [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                          [lsort -real -decreasing -index 2 [lrange $strip $half end]]]
        set order [lmap entry $order {lindex $entry 0}]

        # A chain must not end on a synchronizer's first stage.
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $first_stage [[lindex $order $last] getName]]} {
                break
            }
        }
        if {$last < 0} {
            error "chain in $domain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend chains [list $domain $order]
    }
}

# Stitch scan_in[i], chain i, scan_out[i]. Chains take the scan_in ports in
# x order, west to east.
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend ports [list $index [lindex [[$block findBTerm scan_in\[$index\]] getFirstPinLocation] 1]]
}
set ports [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]
set chains [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 1 0] getLocation] 0] - [lindex [[lindex $b 1 0] getLocation] 0]}
}}} $chains]

set report [open $report_dir/5_scan_chains.txt w]
foreach index $ports chain $chains {
    lassign $chain domain order
    set scan_in [$block findBTerm scan_in\[$index\]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$index]
        $scan_in connect $previous
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    # The chain output is gated by scan_en, so that it stays low in
    # functional mode and needs no budget there.
    set scan_out [$block findBTerm scan_out\[$index\]]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $gated
    set constant [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $gated

    # The RTL ties scan_out low through a buffer. Remove that buffer and its
    # net, because write_verilog would otherwise put two drivers on the port.
    if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
        odb::dbNet_destroy $constant
    }
    set location [[lindex $order end] getLocation]
    $gate setLocation [lindex $location 0] [lindex $location 1]
    $gate setPlacementStatus PLACED
    puts $report [format "chain %2d  %-4s  %5d flops  last %s" $index $domain [llength $order] [[lindex $order end] getName]]
}
close $report

global_connect

# ------------------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------------------

# Every endpoint must be constrained once the chains are in.
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "unconstrained endpoints or unclocked registers with $flow_sdc"
}

# Every path exception must bound real paths. The exceptions are read back
# as OpenSTA wrote them and each one's -from, -to and -through are timed.
proc exception_query {args} {
    set query {}
    foreach {key value} [lrange $args 0 end-1] {
        if {$key in {-from -to -through}} {
            lappend query $key $value
        }
    }
    return $query
}
set exceptions $build_dir/flow_exceptions.sdc
write_sdc -no_timestamp $exceptions
set stream [open $exceptions]
regsub -all {\\\n\s*} [read $stream] { } text
close $stream
set unmatched 0
foreach line [split $text "\n"] {
    if {![regexp {^set_(?:max_delay|false_path)\s+(.*)$} $line -> arguments]} {
        continue
    }
    regsub -all -- {-(ignore_clock_latency|setup|hold|rise|fall)\s} $arguments {} arguments
    if {![regexp {^set_max_delay} $line]} {
        append arguments " 0"
    }
    set query [eval exception_query $arguments]
    if {![llength [find_timing_paths {*}$query -path_delay max -group_path_count 1 -unconstrained]]} {
        puts "Exception matches no path: $line"
        incr unmatched
    }
}
if {$unmatched} {
    error "$unmatched exceptions in $flow_sdc match no path"
}

# Legal placement for the checks and the early sign-off run
detailed_placement
write_db $build_dir/ci_placed.odb
if {!$::env(PLACE_REPAIR)} {
    exit
}

# ------------------------------------------------------------------------------
# Repair at the slow corner
# ------------------------------------------------------------------------------

buffer_ports_flow
estimate_parasitics -placement
repair_design_flow
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open $report_dir/5_place_timing.txt w]
puts $report "clock      wns_ps      tns_ps   failing"
foreach clock {clk_core clk_fab clk_llr clk_scan} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    set failing 0
    foreach path $paths {
        set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
        incr failing
    }
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set worst [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
    puts $report [format "%-8s %8.1f %11.1f %9d" $clock $worst $tns $failing]
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
    > $report_dir/5_place_paths.txt
report_design_area > $report_dir/5_place_area.txt
exec python3 flow/layout_image.py $build_dir/5_place.def $report_dir/5_place.png 800
