source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_corner_libraries
read_db $run_dir/cts.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl

# the platform's weak cells stay out of repair, its hold delay cells excepted
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*]

# signals on the level's layers, the clock on the upper ones, capacity kept back by layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $run_dir/global_route_congestion.rpt -verbose

# repair on routed parasitics: slew and capacitance, then setup and hold, with the scan enable free so that
# its own tree gets buffers and the shift paths get hold repair; its paths are timed in shift mode alone
# the repair runs outside the router's incremental mode, whose reroutes stop at their first overflow
# before the extra iterations that would clear it; the level is routed afresh once the cells are legal
estimate_parasitics -global_routing
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_wire_length $max_wire_length
set_false_path -from [get_ports $scan_enable_port]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $run_dir/global_route_repair_congestion.rpt -verbose
check_placement -verbose
global_connect

# the technology lef has no antenna rules, so this confirms that nothing is checked
check_antennas -report_file $run_dir/global_route_antennas.rpt

estimate_parasitics -global_routing
set stage_name global_route
source flow/report_corners.tcl
source flow/report_paths.tcl
write_db $run_dir/global_route.odb
