# ------------------------------------------------------------------------------
# platform.tcl
# ASAP7 views and settings shared by the stages
# ------------------------------------------------------------------------------

set design        hyalite_rmw
set build_dir     $::env(BUILD_DIR)
set report_dir    $build_dir/reports
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
file mkdir $report_dir

set_thread_count $::env(NUM_THREADS)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macros     {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs {}
foreach macro $macros {
    lappend macro_lefs $platform_dir/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing views, slow corner
# ------------------------------------------------------------------------------

# LVT carries the netlist. The clock muxes and port drivers are RVT, and
# SLVT is there only for the resizer.
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    lappend liberty_files \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    lappend liberty_files $lib_dir/$macro.lib
}


set flow_sdc   constraints/hyalite_rmw_flow.sdc

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# Electrical repair on placement estimates. On the routed layout of run
# full_pass_fifth 303 pins broke the 320 ps slew limit at SS. Most sat on nets
# that placement's repair had left with 69 to 106 loads over 73 to 89 um,
# such as the scan_en branch to 105 cloned clock gates: 250 ps at its driver
# became 510 ps at the far gates, where placement estimates had read 310 ps.
# Such nets are split at 32 loads, and slew and capacitance are repaired with
# a margin, in every repair_design of the flow.
set max_fanout         32
set repair_design_args {-slew_margin 20 -cap_margin 10}
proc repair_design_flow {} {
    set_max_fanout $::max_fanout [current_design]
    repair_design {*}$::repair_design_args
}

# ------------------------------------------------------------------------------
# Floorplan rules
# ------------------------------------------------------------------------------

set target_utilization  0.53
set aspect_ratio        1.2
set macro_halo          2.0
set pin_channel         10.0
set core_margin         2.16
set min_row_width       14.0
set signal_layers       {M1 M2 M3 M4 M5 M6 M7}
set grid_layers         {M8 M9}

# ------------------------------------------------------------------------------
# A buffer at each port
# ------------------------------------------------------------------------------

# Sign-off wants a buffer or pad at each port that switches. On the routed
# layout of run full_pass_fifth 25 ports met logic with none: the inputs
# fab_in_tdata[3] to [6], fab_in_tuser, fab_in_tvalid and prg_tready, the
# outputs fab_in_tready, llr_tready and prg_tvalid, whose nets also feed
# logic inside, and the gated scan_out ports. Ports whose nets hold only
# buffers, inverters, delay cells, registers and macros passed. This runs
# before the placement repair and again before the last repair of global
# route, which catches a port whose buffer a setup repair removed: a port
# whose net meets any other cell gets a buffer between the port and the
# rest, beside its pin. Clock ports are the tree's. The buffers are not
# marked dont_touch, because repair_design then cannot buffer the nets that
# feed them (RSZ-3006 on scan_out_gated_10).
# An input's net may hold buffers, inverters and delay cells; a register's D
# pin counts as logic (rst_fab_n and rst_llr_n on run full_pass_sixth).
proc port_net_is_clean {net direction} {
    set allowed [expr {$direction eq "INPUT" ? {^(BUF|INV|HB)} : {^(BUF|INV|HB|SDFH|DFF)}}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {![regexp $allowed [$master getName]]} {
            return 0
        }
    }
    return 1
}

proc buffer_ports_flow {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set buffered {}
    foreach bterm [$block getBTerms] {
        set net  [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports
                || ![llength [$net getITerms]] || [port_net_is_clean $net [$bterm getIoType]]} {
            continue
        }
        set index 0
        while {[$block findInst port_buffer_$index] ne "NULL"} {
            incr index
        }
        set buffer [odb::dbInst_create $block $master port_buffer_$index]
        set inner  [odb::dbNet_create $block port_buffer_net_$index]
        if {[$bterm getIoType] eq "INPUT"} {
            # The port keeps its net, which now feeds the buffer alone.
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $inner
            }
        } else {
            # The old net keeps no port's name, or the netlist gives the
            # port two drivers.
            $bterm disconnect
            $bterm connect $inner
            if {[$net getName] eq $name} {
                $net rename "${name}_inner"
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        set x [expr {min(max($pin_x, [$core xMin] + 1000), [$core xMax] - 2000)}]
        set y [expr {min(max($pin_y, [$core yMin] + 1000), [$core yMax] - 2000)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffered $name
    }
    global_connect
    puts "port buffers: [llength $buffered] ([join $buffered {, }])"
    return [llength $buffered]
}
