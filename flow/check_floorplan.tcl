# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan, grid and scan rules on a placed database
# ------------------------------------------------------------------------------

source flow/platform.tcl
source flow/scan_trace.tcl

set check_db $::env(CHECK_DB)
read_db $check_db

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

set failures {}
proc fail {rule message} {
    global failures
    lappend failures "$rule: $message"
}
proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set die    [$block getDieArea]
set width  [um [$core dx]]
set height [um [$core dy]]

if {abs($width / $height - $aspect_ratio) > 0.01} {
    fail outline [format "core %.2f x %.2f um has aspect %.3f, %.2f wider than tall wanted" \
        $width $height [expr {$width / $height}] $aspect_ratio]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
if {abs($utilization - $target_utilization) > 0.01} {
    fail utilization [format "%.2f%% of the core, %.0f%% +-1 wanted (cells %.0f um2, macros %.0f um2)" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] $cell_area $macro_area]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set halo       [expr {round($macro_halo * $dbu)}]
set channel    [expr {round(($pin_channel - $site_width) * $dbu)}]
set boxes      {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail macros "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    set x_offset [um [expr {[$box xMin] - [$core xMin]}]]
    set y_offset [um [expr {[$box yMin] - [$core yMin]}]]
    if {abs($x_offset / $site_width - round($x_offset / $site_width)) > 1e-3
        || abs($y_offset / 0.048 - round($y_offset / 0.048)) > 1e-3} {
        fail macros [format "%s at %.3f %.3f is off the site and M4 track grid" $name $x_offset $y_offset]
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail orientation "$name is [$inst getOrient], the floorplan uses R0 (pins west) and MY (pins east)"
    }
}

# Overlaps, and the space in front of each pin edge
foreach a $boxes {
    lassign $a name x0 y0 x1 y1 orient
    foreach b $boxes {
        lassign $b other ox0 oy0 ox1 oy1
        if {$other ne $name && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            fail macros "$name overlaps $other"
        }
    }

    if {$orient eq "R0"} {
        set space [expr {$x0 - [$core xMin]}]
        foreach b $boxes {
            lassign $b other ox0 oy0 ox1 oy1
            if {$other ne $name && $ox1 <= $x0 && $y0 < $oy1 && $oy0 < $y1} {
                set space [expr {min($space, $x0 - $ox1)}]
            }
        }
        set side west
    } else {
        set space [expr {[$core xMax] - $x1}]
        foreach b $boxes {
            lassign $b other ox0 oy0 ox1 oy1
            if {$other ne $name && $ox0 >= $x1 && $y0 < $oy1 && $oy0 < $y1} {
                set space [expr {min($space, $ox0 - $x1)}]
            }
        }
        set side east
    }
    if {$space < $channel} {
        fail orientation [format "%s faces its pins %s onto %.2f um, a channel of %.0f um wanted" \
            $name $side [um $space] $pin_channel]
    }
}

# Halos: no row within the halo of a macro, and no row too short for a tap
set intruders {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $min_row_width} {
        fail halo [format "row %s is %.2f um long and gets no tap" [$row getName] [um [$box dx]]]
    }
    foreach macro $boxes {
        lassign $macro name x0 y0 x1 y1
        if {[$box xMin] < $x1 + $halo && $x0 - $halo < [$box xMax] && [$box yMin] < $y1 + $halo && $y0 - $halo < [$box yMax]} {
            dict incr intruders $name
        }
    }
}
dict for {name rows} $intruders {
    fail halo "$rows rows enter the ${macro_halo} um halo of $name"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set sides {
    north {fab_in_* cpl_* clk_fab rst_fab_n}
    west  {llr_* clk_llr rst_llr_n}
    east  {prg_* clk_core rst_core_n}
    south {scan_* test_mode clk_scan}
}
set pin_layers {north M5 south M5 east M4 west M4}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail pins "$name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    if {$side ne $wanted} {
        fail pins "$name is on the $side edge, $wanted wanted"
    } elseif {$layer ne [dict get $pin_layers $side]} {
        fail pins "$name is on $layer, [dict get $pin_layers $side] wanted on the $side edge"
    }
    if {$name eq "clk_core"} {
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
        if {abs($middle / [$die dy] - 0.5) > 0.02} {
            fail pins [format "clk_core at %.1f um is not at the middle of the east edge (%.1f um)" \
                [um $middle] [um [expr {[$die dy] / 2}]]]
        }
    }
}

# ------------------------------------------------------------------------------
# Layers and supplies
# ------------------------------------------------------------------------------

if {$signal_layers ne {M1 M2 M3 M4 M5 M6 M7} || $grid_layers ne {M8 M9}} {
    fail layers "flow settings give signals $signal_layers and the grid $grid_layers"
}

foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        foreach layer $grid_layers {
            set found 0
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
                        set found 1
                    }
                }
            }
            if {!$found} {
                fail grid "[$net getName] has no mesh on $layer"
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ni $grid_layers} {
                        fail grid "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] in $grid_layers} {
                fail layers "signal net [$net getName] has a special wire on the grid layers"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in $grid_layers} {
                fail layers "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr unconnected] <= 10} {
                    fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
}
if {$unconnected > 10} {
    fail supply "[expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail supply "$net grid: $message"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The scan flop reached from a net through buffers, or the scan_out port.
proc next_stage {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master] || [string match scan_out_gate_* [$inst getName]]} {
            lappend found {*}[next_stage [[$inst findITerm Y] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set chain_count 16
set on_chain {}
set chain_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm scan_in\[$index\]]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    if {$net eq "NULL"} {
        fail scan "scan_in\[$index\] is missing or unconnected"
        continue
    }
    set domains {}
    set length 0
    set last ""
    while 1 {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            fail scan "chain $index branches or breaks after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} {
                fail scan "chain $index ends on $item"
            }
            break
        }
        if {[dict exists $on_chain [$item getName]]} {
            fail scan "chain $index meets [$item getName] a second time"
            break
        }
        dict set on_chain [$item getName] $index
        set domain [clock_domain [[$item findITerm CLK] getNet]]
        dict set domains $domain 1
        set last $item
        incr length
        set net [[$item findITerm QN] getNet]
    }
    if {$length == 0} {
        fail scan "chain $index holds no flop (not stitched)"
        continue
    }
    if {[dict size $domains] != 1} {
        fail scan "chain $index mixes the domains [dict keys $domains]"
    }
    if {$last ne "" && [is_first_stage $last [lindex [dict keys $domains] 0]]} {
        fail scan "chain $index ends on the synchronizer first stage [$last getName]"
    }
    lappend chain_lengths "$index:[lindex [dict keys $domains] 0]:$length"
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
        fail scan "[$inst getName] is not a scan flop"
    }
}
if {$flops != [dict size $on_chain]} {
    fail scan "[expr {$flops - [dict size $on_chain]}] of $flops scan flops are on no chain"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [format "core %.2f x %.2f um, utilization %.2f%%, %d macros, %d scan flops" \
    $width $height [expr {100 * $utilization}] [llength $boxes] $flops]
puts "chains $chain_lengths"
if {[llength $failures]} {
    puts "CHECK FLOORPLAN FAIL ($check_db)"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CHECK FLOORPLAN PASS ($check_db)"
