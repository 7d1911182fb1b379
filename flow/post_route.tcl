# post-route repair of a routed and extracted level: NOT YET A STAGE OF THE FLOW
#
# Status: no make target runs this script. It was tried on a copy of top-route-2's final database (named
# extract.odb and extract.spef in the run folder, RUN_DIR and LEVEL_CONFIG set by hand, six threads); a
# first draft and this script both stopped in the first pass of detailed routing, about eight minutes in, with DRT-1231 (no
# access point) on u_stash.entry_key[286]_reg/SI, a pin whose net the repair had not touched. What is left
# to do: catch DRT-1231, remove the wires of that pin's nets as well, and route again, as far as needed.
# A first version also sized up clock buffers whose loads were over a slew bound; the slews barely moved
# (104.8 ps to 101.1 ps from BUFx12 to BUFx16f on a wire-bound leaf), so that part was taken out.
#
# What the script does:
#   hold  each endpoint under the hold margin at either corner gets a delay cell ahead of its pin, sized
#         up from the smallest while the endpoint keeps the setup guard
#   slew  repair_design on the extracted parasitics, with 10% slew and capacitance margins
# Every cell that was placed stays where it was; new and resized cells are legalised around them, the wires
# of each net whose pins changed or moved are removed, with those of the cells beside them, and those nets
# are routed again on new guides. Then fill, extraction and the stage reports, as in the final stage.

source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_corner_libraries
read_db $run_dir/extract.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/extract.spef
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# the fill comes out first and goes in again at the end, so that new cells find room
remove_fillers

# hold margin and setup guard of this stage, in ps: sign-off needs no more than a non-negative slack, and
# the stage's own parasitics of the new cells' short nets are estimates
set post_route_hold_margin 5
set post_route_setup_guard 10
set hold_cells [lmap size {1 2 3 4} {string cat HB${size}xp67_ASAP7_75t_ $primary_tag}]

# cells and net pins as routed, to find what the repair changes
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
    return [list $cells $nets]
}

# the scan enable is free here as in the earlier stages, and its own paths are timed in shift mode alone
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -from [get_ports $scan_enable_port]

# hold endpoints under the margin at the fast and slow corners, worst first, with their setup slack
proc hold_misses {} {
    global post_route_hold_margin
    # the paths are read before any pin's slack, whose search frees them
    set holds {}
    foreach corner {fast slow} {
        set found [lmap path [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $post_route_hold_margin] {
            list [get_property $path endpoint] [get_property $path slack]
        }]
        foreach item $found {
            lassign $item pin slack
            if {![dict exists $holds $pin] || $slack < [lindex [dict get $holds $pin] 0]} {
                dict set holds $pin $slack
            }
        }
    }
    # pins by name, worst first, with their setup slack; a port is named for the record and left alone
    set misses {}
    foreach {pin slack} [concat {*}[lsort -real -index 1 [lmap {pin slack} $holds {list $pin $slack}]]] {
        dict set misses [get_full_name $pin] [list $slack [get_property $pin slack_max] $pin]
    }
    return $misses
}

lassign [snapshot] cells_before nets_before
set misses [hold_misses]
set worst_setup [worst_slack -corner slow -max]
set worst_hold [tcl::mathfunc::min [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
puts [format "post_route: setup %.1f ps, hold %.1f ps, %d hold endpoints under %s ps" $worst_setup $worst_hold \
    [dict size $misses] $post_route_hold_margin]
report_check_types -max_slew -max_capacitance -violators > $run_dir/post_route_electrical_before.rpt

global_route -start_incremental

# the repair runs where the level's settings ask for it (post_route_repair); elsewhere the level passes
set repair [expr {[info exists post_route_repair] && $post_route_repair}]
set index 0
if {$repair} {
    # hold: a delay cell at each endpoint, the smallest first, sized up while the endpoint stays under the hold
    # margin and keeps the setup guard; an endpoint still under the margin gets another in the next round
    set index 0
    for {set round 0} {$round < 3 && [dict size $misses] > 0} {incr round} {
        dict for {name values} $misses {
            lassign $values hold setup pin
            if {[get_property $pin is_port]} {
                puts [format "post_route: port %s hold %.1f ps left" $name $hold]
                continue
            }
            if {$setup < $post_route_setup_guard} {
                puts [format "post_route: %s hold %.1f ps left, setup %.1f ps is under the guard" $name $hold $setup]
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            # insert_buffer appends a number to the names that it is given, and returns the new cell
            set cell_name [get_full_name [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name post_route_hold_$index -net_name post_route_hold_net_$index]]
            set kept [lindex $hold_cells 0]
            foreach cell [lrange $hold_cells 1 end] {
                if {[get_property $pin slack_min] >= $post_route_hold_margin} {
                    break
                }
                replace_cell $cell_name $cell
                if {[get_property $pin slack_max] < $post_route_setup_guard} {
                    replace_cell $cell_name $kept
                    break
                }
                set kept $cell
            }
            puts [format "post_route: %s hold %.1f ps, setup %.1f ps; %s added, hold %.1f ps, setup %.1f ps" \
                $name $hold $setup $kept [get_property $pin slack_min] [get_property $pin slack_max]]
            incr index
        }
        set misses [hold_misses]
        # endpoints left alone in this round are not tried again
        set misses [dict filter $misses script {name values} {
            expr {![get_property [lindex $values 2] is_port] && [lindex $values 1] >= $post_route_setup_guard}
        }]
    }
    puts "post_route: $index hold cells"

    # signal slew and capacitance on the extracted parasitics, without the platform's weak cells
    set_dont_use $dont_use_cells
    repair_design -slew_margin 10 -cap_margin 10

}

# what changed: new cells, resized cells and changed nets
lassign [snapshot] cells_after nets_after
set changed_cells {}
dict for {name value} $cells_after {
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [lindex $value 0]} {
        lappend changed_cells $name
    }
}
set removed_cells [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
puts "post_route: [llength $changed_cells] cells new or resized, $removed_cells removed"

if {[llength $changed_cells] > 0 || $removed_cells > 0} {
    # cells as routed stay put; new and resized cells are legalised around them
    set changed [dict create]
    foreach name $changed_cells {
        dict set changed $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # nets whose pins changed, or whose cells moved or changed, lose their wires and are routed again
    lassign [snapshot] cells_after nets_after
    set moved {}
    dict for {name value} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $value} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched && [$net getSigType] in {SIGNAL CLOCK}} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    # the router finds no access point on an untouched pin beside a new cell while that pin's old wire stays
    # (DRT-1231), so the nets of every cell within reach of a new or moved cell are routed again as well
    set reach_x [ord::microns_to_dbu 1.5]
    set reach_y [ord::microns_to_dbu 0.3]
    set bin [ord::microns_to_dbu 10.0]
    set bins [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                dict lappend bins $bx,$by $inst
            }
        }
    }
    set neighbours [dict create]
    dict for {name value} $moved {
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $reach_x}]
        set x1 [expr {[$box xMax] + $reach_x}]
        set y0 [expr {[$box yMin] - $reach_y}]
        set y1 [expr {[$box yMax] + $reach_y}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins $bx,$by]} {
                    continue
                }
                foreach inst [dict get $bins $bx,$by] {
                    set other [$inst getBBox]
                    if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1
                            && [[$inst getMaster] getType] eq "CORE"} {
                        dict set neighbours [$inst getName] $inst
                    }
                }
            }
        }
    }
    set neighbour_nets 0
    dict for {name inst} $neighbours {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr neighbour_nets
            }
        }
    }
    puts "post_route: [dict size $moved] cells placed anew, $rerouted nets routed again,\
        and $neighbour_nets more on [dict size $neighbours] cells beside them"
    global_route -end_incremental
    detailed_route -output_drc $run_dir/post_route_drc.rpt -drc_report_iter_step 5 -verbose 1
    check_antennas -report_file $run_dir/post_route_antennas.rpt
} else {
    global_route -end_incremental
}

# fill every free site, every supply pin on the grid
# a gap between cells of one flavour takes only that flavour's fillers
set fillers {}
foreach tag $vt_tags {
    foreach master $filler_masters {
        lappend fillers [regsub {_[A-Z]+$} $master _$tag]
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# database, layout and netlist before extraction, which drops the router's patches
write_db $run_dir/final.odb
write_def $run_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_master] $run_dir/final.v

# extracted parasitics, one rule set for all corners, timed with the scan enable held again
set_case_analysis 0 [get_ports $scan_enable_port]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/final.spef
}
set stage_name final
source flow/report_corners.tcl
source flow/report_paths.tcl
