# ------------------------------------------------------------------------------
# finish.tcl
# Fill, final database, netlist and extracted timing
# ------------------------------------------------------------------------------

source flow/platform.tcl

# The routed layout after the threshold swap ECO, which changed no wire
read_db $build_dir/5_3_swap.odb

define_corners slow fast
foreach lib $liberty_files {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------

# An inner net must not carry a port's name. The port buffers of commit
# 96c376d left the old nets of fab_in_tready and prg_tvalid under the port
# names, and the netlist then gave each port two drivers and a loop through
# its buffer (sign-off equiv, rtl and structure on run full_pass_sixth).
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        puts "net [$net getName] renamed, its port sits on [[$bterm getNet] getName]"
        $net rename "[$net getName]_inner"
    }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each threshold voltage has its own implant, and a gap takes a filler of its
# neighbours' flavour (DPL-0050 with LVT fillers only).
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] \
    $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

set ::clock_tree_built 1
read_sdc $flow_sdc

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Setup at SS and hold at FF. Worst slack by clock, and total negative slack
# for the whole block, because summing every failing path of each clock took
# 20 minutes in the clock tree stage.
set report [open $report_dir/6_final_timing.txt w]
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
close $report

report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 1 \
    > $report_dir/6_final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 1 \
    > $report_dir/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_final_electrical.txt
report_design_area > $report_dir/6_final_area.txt
