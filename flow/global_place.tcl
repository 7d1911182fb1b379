source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_libraries SS
read_db $run_dir/scan.odb
source $platform_dir/setRC.tcl
source flow/read_constraints.tcl

# every endpoint constrained, no loop, no unclocked register
tee -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
    error "check_setup: $setup_messages"
}

# timing-driven placement over the routing layers of the level
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density -timing_driven -routability_driven

# buffers from the timing-driven passes onto the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $run_dir/global_place.odb
