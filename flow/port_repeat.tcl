# repeaters on the input ports that the port buffers left out, and hold cells on the scan enable's paths to the
# APB clock's registers, on the repaired and routed database
#
# buffer_ports (detailed placement stage) skips an input held by case analysis, so test_mode, held at 0 in the
# functional constraints, drives its loads straight from the pin, and repair_design does not repair a net held
# constant either. On top-route-11 its loads lay 141 to 176 um from the pin at the south edge, and the final
# stage's extracted parasitics read 389 to 405 ps of slew at SS at its four loads, against the limit of 320.
# Each input net without a port buffer whose loads lie further than port_repeat_distance from the pin gets one
# buffer halfway between the pin and the centre of its loads, in front of every load. A net's slew grows about
# with the square of its length, so at 100 um test_mode's wire would read about a third of its 405 ps; the key
# inputs, which drive their port registers straight from the pin, lie within 13 um. On the routed database of
# top-route-11 the placement estimate read 321 ps at test_mode's loads without the buffer, and 149 ps with a
# BUFx4 of the R flavour halfway.
# Written like the post-route repair's output: the new cells legalised with every other cell locked, the nets
# that they changed without wires and with global route guides, for flow/route_changed.sh.
source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
set port_repeat_master BUFx4_ASAP7_75t_$primary_tag
set port_repeat_distance 100
read_corner_libraries
read_db $run_dir/repair_route.odb
source $platform_dir/setRC.tcl
# the extraction's parasitics, before the constraints as sign-off reads them; the nets that the post-route
# repair made or changed have none, which reads their delay short and so errs towards a hold miss
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/extract.spef
}
set ::clock_tree_built 1
source flow/read_constraints.tcl
set block [ord::get_db_block]
global_route -start_incremental

set added {}
set changed_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    # a port that the port buffers served drives one buffer and nothing else
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sx 0
    set sy 0
    set far 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set name [$bterm getName]
    if {[ord::dbu_to_microns $far] <= $port_repeat_distance} {
        puts [format "port_repeat: %s drives %d loads within %.1f um, left as it is" $name [llength $loads] \
            [ord::dbu_to_microns $far]]
        continue
    }
    set before [lmap iterm $loads {get_property [get_pins [$iterm getName]] slew_max}]
    set index [llength $added]
    set cell [insert_buffer -buffer_cell $port_repeat_master -net [$net getName] \
        -location [list [ord::dbu_to_microns [expr {($px + $cx) / 2}]] [ord::dbu_to_microns [expr {($py + $cy) / 2}]]] \
        -buffer_name port_repeat_$index -net_name port_repeat_net_$index]
    set cell_name [get_full_name $cell]
    lappend added $cell_name
    # insert_buffer may hand either side the port's net: take both from the buffer's pins
    foreach iterm [[$block findInst $cell_name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend changed_nets [[$iterm getNet] getName]
        }
    }
    puts [format "port_repeat: %s drives %d loads up to %.1f um from its pin; %s (%s) added at %.1f %.1f um" \
        $name [llength $loads] [ord::dbu_to_microns $far] $cell_name $port_repeat_master \
        [ord::dbu_to_microns [expr {($px + $cx) / 2}]] [ord::dbu_to_microns [expr {($py + $cy) / 2}]]]
}
puts "port_repeat: [llength $added] repeaters added"

# the scan enable's hold at the APB clock's registers. In shift mode the scan enable is an input on pclk with
# no outside delay at the minimum, and its path to a pclk register's SE pin has a hold check; the flow's
# functional constraints put the port on clk, whose hold checks to pclk are false, so no repair stage sees
# it. On top-route-11 the port drove prdata[14]_reg and prdata[20]_reg's SE pins straight from its pin, and
# flat timing in shift mode read -19.8 ps of hold at SS and -15.2 ps at FF there, with the registers' clock
# 22 ps after the mean pclk arrival. Each SE pin under port_hold_margin gets a hold cell of its own, the
# smallest of the post-route repair's hold cells that brings it over the margin.
set port_hold_margin 10
set hold_cells [lmap size {1 2 3 4} {string cat HB${size}xp67_ASAP7_75t_ $primary_tag}]
if {![info exists apb_outside]} {
    error "port_repeat: the constraints define no apb_outside"
}
free_scan_enable
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports $scan_enable_port]
set hold_pins [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -corner $corner -path_delay min -from [get_ports $scan_enable_port] \
            -to [get_clocks pclk] -group_path_count 1000 -endpoint_path_count 1 -slack_max $port_hold_margin] {
        dict set hold_pins [get_full_name [get_property $path endpoint]] 1
    }
}
set hold_added 0
foreach name [lsort [dict keys $hold_pins]] {
    set pin [get_pins $name]
    set before [get_property $pin slack_min]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set cell_name [get_full_name [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_hold_$hold_added -net_name port_hold_net_$hold_added]]
    set kept [lindex $hold_cells 0]
    foreach master [lrange $hold_cells 1 end] {
        if {[get_property $pin slack_min] >= $port_hold_margin} {
            break
        }
        replace_cell $cell_name $master
        set kept $master
    }
    lappend added $cell_name
    foreach iterm [[$block findInst $cell_name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend changed_nets [[$iterm getNet] getName]
        }
    }
    puts [format "port_repeat: %s hold %.1f ps from %s; %s (%s) added, hold %.1f ps, setup %.1f ps" $name $before \
        $scan_enable_port $cell_name $kept [get_property $pin slack_min] [get_property $pin slack_max]]
    incr hold_added
}
puts "port_repeat: $hold_added hold cells added on the scan enable's paths to pclk registers"
if {[llength [find_timing_paths -path_delay min -from [get_ports $scan_enable_port] -to [get_clocks pclk] \
        -slack_max 0]] > 0} {
    error "port_repeat: the scan enable's hold at a pclk register is still under zero"
}
set changed_nets [lsort -unique $changed_nets]

if {[llength $added] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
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
    # the port's net and the repeater's output net lose their wires and are routed again
    foreach name $changed_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
set channel [open $run_dir/port_repeat_nets.txt w]
puts $channel [join $changed_nets \n]
close $channel
write_db $run_dir/port_repeat.odb
