# ------------------------------------------------------------------------------
# route.tcl
# Detailed route on the global-route guides
# ------------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/5_1_grt.odb

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $report_dir/5_2_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

check_antennas -report_file $report_dir/5_2_route_antennas.txt

write_db $build_dir/5_2_route.odb
