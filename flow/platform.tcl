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
