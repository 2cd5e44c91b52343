# ------------------------------------------------------------------------------
# eco.tcl
# Repair on extracted parasitics and incremental global route
# ------------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/5_2_route.odb

define_corners slow fast
foreach lib $liberty_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_in.spef
read_spef -corner slow $build_dir/5_3_eco_in.spef
read_spef -corner fast $build_dir/5_3_eco_in.spef

# Nets that the repairs touch fall back to placement estimates, as in the
# earlier stages.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $flow_sdc

proc timing_line {label} {
    puts [format "eco %-7s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  tns %10.1f ps" $label \
        [worst_slack -max] [total_negative_slack -corner slow -max] \
        [worst_slack -min] [total_negative_slack -corner fast -min]]
}
timing_line before

# ------------------------------------------------------------------------------
# Netlist state before the repairs
# ------------------------------------------------------------------------------

# A net is rerouted when its pins, or the places of its cells, change.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set signatures [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -start_incremental

repair_design
repair_timing -setup -repair_tns 100 -verbose
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use $hold_cells

# Only new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

# The router's own violations from the routing stage are taken out as well,
# so that their nets are routed again.
set drc_nets {}
set report [open $report_dir/5_2_route_drc.rpt]
while {[gets $report line] >= 0} {
    foreach source [regexp -all -inline {net:\S+} $line] {
        lappend drc_nets [string range $source 4 end]
    }
}
close $report

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]}]
    if {$changed || $name in $drc_nets} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco nets to route: $rerouted, of which from the router's report: [llength [lsort -unique $drc_nets]]"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_3_eco_congestion.rpt

# Detailed routing runs in a session of its own. With the extracted
# parasitics still loaded it passed 45 GB a fifth of the way through and
# was stopped by the kernel.
write_db $build_dir/5_3_eco_grt.odb
