source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_libraries SS
read_db $run_dir/stitch.odb
source $platform_dir/setRC.tcl
source flow/read_constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# port buffers, then slew, capacitance and fanout repair
# the scan enable is left free here, or its tree, which the functional constraints hold at 0, would get no buffers
buffer_ports -inputs -outputs -buffer_cell $buffer_master
unset_case_analysis [get_ports $scan_enable_port]
# a wire length bound as well: a hardened block's input pins carry no maximum transition in its
# timing view, so a long net into one is split here whatever the load's view says
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports $scan_enable_port]

# legal rows, every supply pin on the grid
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD -error_file $run_dir/detail_place_vdd.rpt
check_power_grid -net VSS -error_file $run_dir/detail_place_vss.rpt

# timing at the slow corner
estimate_parasitics -placement
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $run_dir/detail_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $run_dir/detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/detail_place_electrical.rpt
set stage_name detail_place
source flow/report_paths.tcl
write_db $run_dir/detail_place.odb
