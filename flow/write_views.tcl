source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
set view_dir $run_dir/views
file mkdir $view_dir

# the abstract covers every layer that the level uses, its supply straps being the pins
if {$::env(VIEW) eq "abstract"} {
    read_db $run_dir/$::env(VIEW_STAGE).odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    exit
}

# timing, one corner a session: with several loaded, every view gets the slow clock-to-output
set corner [string toupper $::env(VIEW)]
read_libraries $corner
read_db $run_dir/$::env(VIEW_STAGE).odb
source $platform_dir/setRC.tcl
set placed [expr {$::env(VIEW_STAGE) in {global_place detail_place}}]

# constraints without the input drivers, because write_timing_model counts a driver into every arc
set ::writing_timing_views 1
if {!$placed} {
    set ::clock_tree_built 1
}
source flow/read_constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# before the tree the clock is ideal at every register, so the clock wires and clock gates get no delay;
# otherwise the unbuffered gated branches, timed as propagated, put 2.6 ns of insertion into the views
# once routed, the views carry the extracted tree, its insertion delay included
if {$placed} {
    set_wire_rc -clock -resistance 0 -capacitance 0
    estimate_parasitics -placement
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "name == CLK"] \
            -to [get_pins -of_objects $gate -filter "name == GCLK"] 0
    }
} else {
    read_spef $run_dir/final.spef
}
write_timing_model -library_name ${top}_$::env(VIEW) -cell_name $top $view_dir/${top}_$::env(VIEW).lib
