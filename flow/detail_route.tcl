source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_corner_libraries
read_db $run_dir/global_route.odb

# the level's own layers, on the guides of the global route; m1 serves pin access only
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -save_guide_updates \
    -output_drc $run_dir/detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $run_dir/detail_route_antennas.rpt
write_db $run_dir/detail_route.odb
