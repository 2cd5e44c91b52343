# ------------------------------------------------------------------------------
# floorplan.tcl
# Core outline, macro walls, pins and tap cells
# ------------------------------------------------------------------------------

source flow/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc fail {message} {
    puts "FLOORPLAN FAIL: $message"
    exit 1
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ------------------------------------------------------------------------------
# Outline from the netlist
# ------------------------------------------------------------------------------

# Every DFFHQNx<n> becomes SDFHx<n> after the floorplan, so the core is sized
# for the scan flops already.
set db           [ord::get_db]
set cell_area    0.0
set macro_area   0.0
set flop_count   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]

# Height in steps of 2.16 um (rows of 0.27 and M4 tracks of 0.048), so that
# macros flush with the north edge sit on the track grid. Macros sit on the
# site grid in x.
set grid_x      0.054
set grid_y      0.048
set height_step 2.16
set core_height [expr {round($core_height / $height_step) * $height_step}]
set core_width  [expr {round($aspect_ratio * $core_height / $grid_x) * $grid_x}]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

set core_box    [$block getCoreArea]
set core_width  [expr {[um [$core_box xMax]] - $x0}]
set core_height [expr {[um [$core_box yMax]] - $y0}]

puts [format "cells %.0f um2 (%d flops as scan flops), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macro positions
# ------------------------------------------------------------------------------

# Positions are relative to the core origin and snapped outward to the grid.
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

set ram_width     16.72
set app_height    84.0
set check_height  42.0
set q_width       8.36
set q_height      33.6
set back_gap      [expr {2 * $macro_halo}]

# Abutted, the app macro's lowest pin lay at the check macro's top edge, and
# routing left an M4 spacing violation there in each of the six columns (run
# full_pass_first). The gap keeps the pin wire clear of the check macro.
set stack_gap     0.48
set column_height [expr {$app_height + $stack_gap + $check_height}]

# R0 has the pins on the west edge, MY on the east edge.
set placements {}
proc put {instance x y orientation} {
    upvar placements placements
    lappend placements [list $instance $x $y $orientation]
}

# Slot A wall, flush west: two outer columns face each other, the inner one
# faces the lanes.
set a1 0.0
set a2 [snap_up [expr {$a1 + $ram_width + $pin_channel}] $grid_x]
set a3 [snap_up [expr {$a2 + $ram_width + $back_gap}] $grid_x]
set lanes_west [expr {$a3 + $ram_width}]

# Merged-page macro flush east within one site, slot B wall mirrored west
# of it.
set merged_x [snap_down [expr {$core_width - $ram_width}] $grid_x]
set b1 [snap_down [expr {$merged_x - $pin_channel - $ram_width}] $grid_x]
set b2 [snap_down [expr {$b1 - $pin_channel - $ram_width}] $grid_x]
set b3 [snap_down [expr {$b2 - $back_gap - $ram_width}] $grid_x]
set lanes_east $b3

foreach {slot columns orientations} [list a [list $a1 $a2 $a3] {MY R0 MY} b [list $b3 $b2 $b1] {R0 MY R0}] {
    foreach column {0 1 2} x $columns orientation $orientations {
        put u_decoder.u_check_${slot}$column $x 0.0 $orientation
        put u_decoder.u_app_${slot}$column $x [expr {$check_height + $stack_gap}] $orientation
    }
}

# Q buffer row on the south edge of the lane field, in facing pairs.
set q_row_width [expr {6 * $q_width + 3 * $pin_channel + 2 * $back_gap}]
set lane_width  [expr {$lanes_east - $lanes_west}]
set q_west [snap_down [expr {$lanes_west + ($lane_width - $q_row_width) / 2}] $grid_x]
set q_x $q_west
foreach pair {0 1 2} {
    put u_decoder.u_q[expr {2 * $pair}] $q_x 0.0 MY
    set q_x [snap_up [expr {$q_x + $q_width + $pin_channel}] $grid_x]
    put u_decoder.u_q[expr {2 * $pair + 1}] $q_x 0.0 R0
    set q_east [expr {$q_x + $q_width}]
    set q_x [snap_up [expr {$q_east + $back_gap}] $grid_x]
}

# Staging pair over slot A's outer columns, dirty pair over slot B's, both
# flush north with their pins facing across the same channel.
set north_y [expr {$core_height - $app_height}]
put u_loader.u_stage0  $a1 $north_y MY
put u_loader.u_stage1  $a2 $north_y R0
put u_ingress.u_dirty0 $b2 $north_y MY
put u_ingress.u_dirty1 $b1 $north_y R0

# Merged-page macro just north of the middle of the east edge, so that
# clk_core and the program port sit beside it.
set merged_y [snap_up [expr {$core_height / 2 + $macro_halo}] $grid_y]
put u_tracker.u_merged $merged_x $merged_y R0

# ------------------------------------------------------------------------------
# Fit checks
# ------------------------------------------------------------------------------

set north_gap [expr {$north_y - $column_height}]
if {$north_gap < $pin_channel} {
    fail [format "wall columns (%.2f um) and the north macros (%.2f um) leave %.2f um in a %.2f um core, %.2f needed" \
        $column_height $app_height $north_gap $core_height $pin_channel]
}
if {$merged_y + $app_height > $core_height} {
    fail [format "merged-page macro top at %.2f um is above the core (%.2f um)" \
        [expr {$merged_y + $app_height}] $core_height]
}
foreach {label width} [list "slot A inner column to Q row" [expr {$q_west - $lanes_west}] \
                            "Q row to slot B inner column" [expr {$lanes_east - $q_east}] \
                            "slot A outer channel" [expr {$a2 - $a1 - $ram_width}] \
                            "slot B outer channel" [expr {$b1 - $b2 - $ram_width}] \
                            "slot B to merged-page macro" [expr {$merged_x - $b1 - $ram_width}]] {
    if {$width < $pin_channel - 1e-6} {
        fail [format "%s is %.2f um, %.2f needed (lane field %.2f um, core %.2f um wide)" \
            $label $width $pin_channel $lane_width $core_width]
    }
}
puts [format "lane field %.2f um, north gap %.2f um" $lane_width $north_gap]

foreach placement $placements {
    lassign $placement name x y orientation
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
        fail "macro $name.u_macro is not in the netlist"
    }
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {$x0 + $x}] [expr {$y0 + $y}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro [$inst getName] has no place in the floorplan"
    }
}

# ------------------------------------------------------------------------------
# Rows and tap cells
# ------------------------------------------------------------------------------

# Rows shorter than 14 um would get no tap, so they are removed with the halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# The check macros' read pins lie at 2 to 44 um in the pin channels of the
# south wall, where no row is. The only free rows at that height were the
# south-east corner east of the last check macro, which no macro pin and no
# port faces, and global placement pushed the read multiplexer of all six
# check macros there along the wall: on the routed layout of run
# full_pass_fourth the worst 90 setup paths (to -225.6 ps) ran from
# u_check_a0 in the south-west corner to gates at (273, 11) um and 222 um
# back to the minima registers. The corner's rows are removed, so those
# gates land above the wall, between their macros and their registers.
set wall_east 0
set wall_top  0
foreach inst [$block getInsts] {
    if {[string match u_decoder.u_check_* [$inst getName]]} {
        set box [$inst getBBox]
        set wall_east [expr {max($wall_east, [$box xMax])}]
        set wall_top  [expr {max($wall_top, [$box yMax])}]
    }
}
set wall_top [expr {$wall_top + round($macro_halo * [$block getDefUnits])}]
set corner_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $wall_east && [$box yMax] <= $wall_top} {
        odb::dbRow_destroy $row
        incr corner_rows
    }
}
if {$corner_rows == 0} {
    fail "no row removed from the south-east corner"
}
puts "south-east corner: $corner_rows rows removed"

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ------------------------------------------------------------------------------
# Pins by interface edge
# ------------------------------------------------------------------------------

# Edges that a macro touches take no pins.
set die_x1 [expr {$x1 + $core_margin}]
set die_y1 [expr {$y1 + $core_margin}]
set excluded {}
foreach placement $placements {
    lassign $placement name x y orientation
    set width  [expr {[string match *u_q* $name] ? $q_width : $ram_width}]
    set height [expr {[string match *u_q* $name] ? $q_height : ([string match *u_check* $name] ? $check_height : $app_height)}]
    set left   [expr {$x0 + $x}]
    set right  [expr {$x0 + $x + $width}]
    set bottom [expr {$y0 + $y}]
    set top    [expr {$y0 + $y + $height}]
    if {$y == 0.0} { lappend excluded -exclude bottom:$left-$right }
    if {abs($y + $height - $core_height) < 1e-3} { lappend excluded -exclude top:$left-$right }
    if {$x == 0.0} { lappend excluded -exclude left:$bottom-$top }
    if {$x + $width > $core_width - $grid_x} { lappend excluded -exclude right:$bottom-$top }
}

set north_pins [concat [get_ports fab_in_*] [get_ports cpl_*] [get_ports {clk_fab rst_fab_n}]]
set west_pins  [concat [get_ports llr_*] [get_ports {clk_llr rst_llr_n}]]
set east_pins  [concat [get_ports prg_*] [get_ports rst_core_n]]
set south_pins [concat [get_ports scan_*] [get_ports {test_mode clk_scan}]]

set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $west_pins  -region left:*
set_io_pin_constraint -pin_names $east_pins  -region right:0-[expr {$y0 + $merged_y - $macro_halo}]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# clk_core at the middle of the east edge
place_pin -pin_name clk_core -layer M4 -location [list $die_x1 [expr {$die_y1 / 2}]] \
    -pin_size {0.048 0.024} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 \
    -min_distance_in_tracks {*}$excluded

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open $report_dir/2_floorplan.txt w]
puts $report [format "cell_area_um2        %.1f" $cell_area]
puts $report [format "scan_flops           %d" $flop_count]
puts $report [format "macro_area_um2       %.1f" $macro_area]
puts $report [format "core_width_um        %.3f" $core_width]
puts $report [format "core_height_um       %.3f" $core_height]
puts $report [format "utilization_pct      %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "lane_field_um        %.2f" $lane_width]
puts $report [format "north_gap_um         %.2f" $north_gap]
foreach placement $placements {
    lassign $placement name x y orientation
    puts $report [format "%-26s %9.3f %9.3f  %s" $name [expr {$x0 + $x}] [expr {$y0 + $y}] $orientation]
}
close $report

write_db $build_dir/2_floorplan.odb
