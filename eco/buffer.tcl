source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_corner_libraries
read_db $run_dir/pins.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$eco_global_route_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the fill comes out so that new and moved cells find room, and goes in again in the final stage
remove_fillers

# cells and net pins as routed, to find what the revision changes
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

# the global router counts each chip track's obstruction as blocking its neighbours too, and so found room for
# about ten of the 74 result nets on m7 over the pin group; those obstructions are set aside while the router
# builds its grid and put back before detailed routing, which keeps to them
set pin_xs [lmap bterm [$block getBTerms] {
    expr {[regsub {\[\d+\]$} [$bterm getName] {}] in $eco_pins ? [[[lindex [$bterm getBPins] 0] getBBox] xMin] : [continue]}}]
set track_layer [[ord::get_db_tech] findLayer $chip_track_layer]
set corridor [list [expr {[tcl::mathfunc::min {*}$pin_xs] - [$track_layer getPitchX]}] \
    [expr {[tcl::mathfunc::max {*}$pin_xs] + 2 * [$track_layer getPitchX]}]]
set die [$block getDieArea]
set chip_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $track_layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]
            && [$box xMin] >= [lindex $corridor 0] && [$box xMax] <= [lindex $corridor 1]} {
        lappend chip_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

lassign [snapshot] cells_before nets_before
global_route -start_incremental

# the point at a distance along the path that leaves the port end vertically and then runs horizontally
proc path_point {from to distance} {
    lassign $from x0 y0
    lassign $to x1 y1
    set vertical [expr {abs($y1 - $y0)}]
    if {$distance <= $vertical} {
        return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    }
    set across [expr {$distance - $vertical}]
    return [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
}

proc pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

proc centroid {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_xy $pin] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc in_microns {point} {
    return [lmap value $point {ord::dbu_to_microns $value}]
}

# port buffers move to the spine's north edge below their pin
set spine_top [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX" ? [[$inst getBBox] yMin] : [continue]}}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spacing [expr {round($eco_repeater_spacing * $dbu)}]
set index 0
set repeated 0
set ports 0
foreach bterm [$block getBTerms] {
    if {[regsub {\[\d+\]$} [$bterm getName] {}] ni $eco_pins} {
        continue
    }
    incr ports
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        error "buffer: port [$bterm getName] has [llength $iterms] cell pins, not one port buffer"
    }
    set buffer [[lindex $iterms 0] getInst]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set name [$buffer getName]
    replace_cell $name $eco_port_buffer_master
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$pin_x - $width / 2}] [expr {$spine_top - 2 * $row_height}]
    $buffer setPlacementStatus PLACED
    set port_end [list $pin_x [expr {$spine_top - $row_height}]]

    # the core end: the driver of an output's buffer, or the loads of an input's buffer
    if {[$bterm getIoType] eq "OUTPUT"} {
        set inner_net [get_nets -of_objects [get_pins $name/A]]
        set core_end [pin_xy [get_pins -of_objects $inner_net -filter "direction == output"]]
    } else {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
        set core_end [centroid $loads]
    }
    lassign $port_end x0 y0
    lassign $core_end x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($distance) / $spacing)) - 1}]

    # repeaters evenly along the path; an output's chain grows from its port buffer back to the driver,
    # an input's from its loads back to the port buffer
    if {[$bterm getIoType] eq "OUTPUT"} {
        set load_pins [get_pins $name/A]
    } else {
        set load_pins $loads
    }
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {[$bterm getIoType] eq "OUTPUT" ? $step : $count + 1 - $step}]
        set point [path_point $port_end $core_end [expr {$distance * $share / ($count + 1)}]]
        set repeater [get_full_name [insert_buffer -buffer_cell $eco_repeater_master -load_pins $load_pins \
            -location [in_microns $point] -buffer_name eco_repeater_$index -net_name eco_net_$index]]
        set load_pins [get_pins $repeater/A]
        incr index
    }
    if {$count > 0} {
        incr repeated
    }
    puts [format "buffer: %s %s moved below its pin to %.1f %.1f um, %.1f um from its core end, %d repeaters" [$bterm getName] $name \
        {*}[in_microns $port_end] [ord::dbu_to_microns $distance] [expr {max(0, $count)}]]
}
puts "buffer: $ports ports, $index repeaters on $repeated of their nets"

# what changed: new cells, resized cells and moved cells; cells as routed stay put, the rest are legalised round them
lassign [snapshot] cells_after nets_after
set changed [dict create]
dict for {name value} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $value} {
        dict set changed $name 1
    }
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
set moved [dict create]
dict for {name value} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $value} {
        dict set moved $name 1
    }
}
set added [llength [lmap name [dict keys $cells_after] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]]
set removed [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
puts "buffer: [dict size $moved] cells new, moved or resized, of which $added new; $removed removed"
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]
        || [llength [$net getBTerms]] > 0 && [regsub {\[\d+\]$} [[lindex [$net getBTerms] 0] getName] {}] in $eco_pins}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getSigType] eq "SIGNAL"} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}

# the router finds no access point on an untouched pin beside a new cell while that pin's old wire stays
# (DRT-1231), so the signal nets of every cell within reach of a new or moved cell are routed again as well;
# clock nets keep their wires
set reach_x [ord::microns_to_dbu 1.5]
set reach_y [ord::microns_to_dbu 0.3]
set neighbours [dict create]
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $reach_x}],[expr {[$box yMin] / $row_height}] $inst
}
dict for {name value} $moved {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set bx [expr {$x0 / $reach_x - 1}]} {$bx <= $x1 / $reach_x} {incr bx} {
        for {set by [expr {$y0 / $row_height - 1}]} {$by <= $y1 / $row_height} {incr by} {
            if {![dict exists $bins $bx,$by]} {
                continue
            }
            foreach inst [dict get $bins $bx,$by] {
                set other [$inst getBBox]
                if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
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
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr neighbour_nets
        }
    }
}
puts "buffer: $rerouted nets routed again, and $neighbour_nets more on [dict size $neighbours] cells beside the changed ones"
global_route -end_incremental -congestion_report_file $run_dir/buffer_congestion.rpt

# the new wire from each ready pin adds delay at both corners, and the key inputs' delay rises from 500 to
# 688 ps, so hold cells that the base revision put on the paths from those ports are taken out, or made
# smaller, where every path through them keeps the hold margin of this stage
estimate_parasitics -global_routing
set ready_ports [get_ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getIoType] eq "INPUT" && [regsub {\[\d+\]$} [$bterm getName] {}] in $eco_pins ? [$bterm getName] : [continue]}}]]
set key_ports [get_ports [lmap name $eco_key_inputs {string cat $name *}]]

proc through_delay {path cell} {
    set arrivals [dict create]
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin in [list $cell/A $cell/Y]} {
            dict set arrivals $pin [get_property $point arrival]
        }
    }
    return [expr {[dict get $arrivals $cell/Y] - [dict get $arrivals $cell/A]}]
}

# hold cells on the paths from the ports under the margin, several paths to each endpoint
proc input_hold_cells {ports margin} {
    set cells [dict create]
    foreach path [find_timing_paths -corner slow -path_delay max -from $ports -group_path_count 1000 \
            -endpoint_path_count 5 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set cell [get_cells -of_objects $pin]
                if {[string match HB* [get_property [get_lib_cells -of_objects $cell] name]]} {
                    dict set cells [get_full_name $cell] 1
                }
            }
        }
    }
    return [dict keys $cells]
}

# each cell is judged with the ones taken out before it gone; the resizer refuses to remove them (RSZ-0097),
# so their loads move to the net that drives them
proc bypass {name} {
    set inst [[ord::get_db_block] findInst $name]
    set driven [[$inst findITerm A] getNet]
    set gone [[$inst findITerm Y] getNet]
    foreach iterm [$gone getITerms] {
        if {[[$iterm getInst] getId] != [$inst getId]} {
            $iterm disconnect
            $iterm connect $driven
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gone
}

lassign [snapshot] cells_before_removal nets_before_removal
global_route -start_incremental
set taken 0
set resized 0
set judged {}
for {set round 0} {$round < 3} {incr round} {
    set found {}
    foreach {ports margin} [list $ready_ports $eco_ready_setup_margin $key_ports $eco_key_setup_margin] {
        foreach cell [input_hold_cells $ports $margin] {
            if {$cell ni $judged && $cell ni $found} {
                lappend found $cell
            }
        }
    }
    foreach cell $found {
        lappend judged $cell
        set spare {}
        foreach corner {fast slow} {
            set path [lindex [find_timing_paths -corner $corner -path_delay min -through [get_pins $cell/Y]] 0]
            lappend spare [expr {[get_property $path slack] - [through_delay $path $cell]}]
        }
        set spare [tcl::mathfunc::min {*}$spare]
        if {$spare >= $eco_hold_removal_margin} {
            bypass $cell
            incr taken
            puts [format "buffer: hold cell %s on an input path taken out, %.1f ps of hold slack without it" $cell $spare]
            continue
        }

        # else the smallest hold cell that keeps the margin
        set master [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
        regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} $master -> size tag
        set kept $master
        for {set smaller 1} {$smaller < $size} {incr smaller} {
            replace_cell $cell HB${smaller}xp67_ASAP7_75t_$tag
            set hold [tcl::mathfunc::min {*}[lmap corner {fast slow} {get_property [lindex [find_timing_paths \
                -corner $corner -path_delay min -through [get_pins $cell/Y]] 0] slack}]]
            if {$hold >= $eco_hold_removal_margin} {
                set kept HB${smaller}xp67_ASAP7_75t_$tag
                incr resized
                break
            }
        }
        if {$kept eq $master} {
            replace_cell $cell $master
        }
        puts [format "buffer: hold cell %s on an input path, %.1f ps of hold slack without it, %s" $cell $spare \
            [expr {$kept eq $master ? "kept" : "now $kept"}]]
    }
}
# nets whose pins changed, and those of the smaller hold cells, whose pins lie elsewhere, are routed again
lassign [snapshot] cells_after nets_after
set resized_nets [dict create]
dict for {name value} $cells_after {
    if {[dict exists $cells_before_removal $name] && [lindex [dict get $cells_before_removal $name] 0] ne [lindex $value 0]} {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set resized_nets [[$iterm getNet] getName] 1
            }
        }
    }
}
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before_removal $name] || [dict get $nets_before_removal $name] ne [dict get $nets_after $name]
            || ([dict exists $resized_nets $name] && [$net getSigType] eq "SIGNAL")} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "buffer: $taken hold cells taken out and $resized made smaller, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $run_dir/buffer_removal_congestion.rpt
estimate_parasitics -global_routing

# result paths on the global routes, before detailed routing
foreach {title option ports} [list "result outputs" -to [get_ports {res0_valid res1_valid res0_data[*] res1_data[*]}] \
        "result ready" -from $ready_ports "key inputs" -from $key_ports] {
    puts [format "buffer: %s, setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $title \
        [get_property [lindex [find_timing_paths -corner slow -path_delay max $option $ports] 0] slack] \
        [get_property [lindex [find_timing_paths -corner fast -path_delay min $option $ports] 0] slack]]
}
report_check_types -max_slew -max_capacitance -violators > $run_dir/buffer_electrical.rpt

foreach box $chip_obstructions {
    odb::dbObstruction_create $block $track_layer {*}$box
}
puts "buffer: [llength $chip_obstructions] chip track obstructions over the pin group set aside for the global routes and put back"
write_db $run_dir/buffer.odb
