# ------------------------------------------------------------------------------
# eco_route.tcl
# Detailed route of the nets that the ECO changed
# ------------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/5_3_eco_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $report_dir/5_3_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

check_placement -verbose
check_antennas -report_file $report_dir/5_3_eco_antennas.txt

write_db $build_dir/5_3_eco.odb
