source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
set view_dir $run_dir/views
file mkdir $view_dir

# the abstract covers every layer that the level uses, its supply straps being the pins
if {$::env(VIEW) eq "abstract"} {
    read_db $run_dir/$::env(VIEW_STAGE).odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef

    # the chip's own tracks stay open in the abstract: its obstruction on that layer covers only the tracks
    # between them, with a wire's half width and spacing kept clear on each side of a chip track
    if {[info exists chip_track_layer]} {
        set layer [[ord::get_db_tech] findLayer $chip_track_layer]
        set tracks [[[ord::get_db_block] findTrackGrid $layer] getGridX]
        set clear [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
        set die [[ord::get_db_block] getDieArea]
        set chip [lmap {index x} [concat {*}[lmap x $tracks {list [incr position] $x}]] {
            expr {($index - 1) % 3 == $chip_track_phase ? $x : [continue]}
        }]
        set edges [concat [list [expr {[$die xMin] - $clear}]] $chip [list [expr {[$die xMax] + $clear}]]]
        set rects {}
        foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
            set x0 [expr {max([$die xMin], $left + $clear)}]
            set x1 [expr {min([$die xMax], $right - $clear)}]
            if {$x1 > $x0} {
                lappend rects [format "     RECT  %s %s %s %s ;" [ord::dbu_to_microns $x0] [ord::dbu_to_microns [$die yMin]] \
                    [ord::dbu_to_microns $x1] [ord::dbu_to_microns [$die yMax]]]
            }
        }
        set channel [open $view_dir/$top.lef]
        set text [read $channel]
        close $channel
        set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $chip_track_layer \
            [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
        if {[string first $whole $text] < 0} {
            error "views: no whole-outline $chip_track_layer obstruction in $view_dir/$top.lef"
        }
        set text [string map [list $whole "    LAYER $chip_track_layer ;\n[join $rects \n]\n"] $text]
        set channel [open $view_dir/$top.lef w]
        puts -nonewline $channel $text
        close $channel
        puts "views: $chip_track_layer obstruction split into [llength $rects] strips around [llength $chip] chip tracks"
    }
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

# the scan enable is free in the views, so that the level above can time its paths in shift mode
unset_case_analysis [get_ports $scan_enable_port]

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
