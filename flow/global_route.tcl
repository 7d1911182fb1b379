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
# its own tree gets buffers and the shift paths and its own paths get hold repair
# the repair runs outside the router's incremental mode, whose reroutes stop at their first overflow
# before the extra iterations that would clear it; the level is routed afresh once the cells are legal
# slew and capacitance get a margin: extraction after detailed routing put 32 of the top's pins over the
# slew limit that repair on the global routes had met (worst 0.392 ns against 0.32, top-route-2)
proc repair_round {} {
    global scan_enable_port max_wire_length setup_margin hold_margin
    estimate_parasitics -global_routing
    free_scan_enable
    repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
    set_case_analysis 0 [get_ports $scan_enable_port]
    detailed_placement
}
# a level may even out its gated clock branches on the first routes (balance_gated_clocks in its settings);
# the level is then routed again with the new clock nets, and the estimator, which the cells made outside
# the resizer leave with pending nets (EST-0104 in the repair otherwise), starts again from placement
if {[info exists balance_gated_clocks] && $balance_gated_clocks} {
    estimate_parasitics -global_routing
    source flow/clock_balance.tcl
    global_route -congestion_iterations 50 -congestion_report_file $run_dir/global_route_balance_congestion.rpt
    estimate_parasitics -placement
}
repair_round
global_route -congestion_iterations 50 -congestion_report_file $run_dir/global_route_repair_congestion.rpt -verbose

# a second round on the routes of the legal cells, with the router in incremental mode for the few nets
# that it changes: legalisation and the fresh routes had moved the top's hold from +15.0 ps on the first
# round's estimates to -21.9 ps at the end of the stage (top-route-2)
global_route -start_incremental
repair_round
global_route -end_incremental -congestion_report_file $run_dir/global_route_second_congestion.rpt
check_placement -verbose
global_connect

# the technology lef has no antenna rules, so this confirms that nothing is checked
check_antennas -report_file $run_dir/global_route_antennas.rpt

estimate_parasitics -global_routing
set stage_name global_route
source flow/report_corners.tcl
source flow/report_paths.tcl
write_db $run_dir/global_route.odb
