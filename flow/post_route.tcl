# post-route repair of a routed and extracted level, between extraction and the final database
#
# Slew is repaired on the extracted parasitics, setup paths under the margin get their cells in the fastest
# flavour, which keeps their layout and wires, and hold endpoints under the margin get a delay cell. Cells
# as routed stay put while the new and resized cells are legalised, and the changed nets lose their wires
# and get global route guides; flow/route_changed.sh then routes them with every other net held, and
# flow/extract.tcl fills and extracts the result as the final database.

source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
read_corner_libraries

# the routed database without fill: with the fill placed, the router's own check finds about 2,000 violations
# across the routed top (260 in a 100 x 80 um window of top-route-4), also once the fill is removed, where the
# database before the fill has none; its nets take the names that extraction gave them
read_db $run_dir/detail_route.odb
set block [ord::get_db_block]
set cell_names [dict create]
foreach inst [$block getInsts] {
    dict set cell_names [$inst getName] 1
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $cell_names $name] && ![$net rename ${name}_net]} {
        error "post_route: net $name is named like a cell and cannot be renamed"
    }
}
source $platform_dir/setRC.tcl
# parasitics before the constraints, as sign-off reads them: the port budgets take the register nearest the
# mean clock arrival as their reference, and one picked before the parasitics were read made this stage read
# top-route-7's ready inputs 59.7 ps short of setup, where the same database read -13.5 ps with the
# parasitics read first
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/extract.spef
}
# read_spef leaves the resizer without a parasitics source, so the nets that insert_buffer and repair_design
# make were timed on the library's wire load model (EST-0027 in release-2's log): repair_design gave a BUFx2
# 202 um of wire to wire17051/A, which read 366 ps of slew at SS once routed. With the placement estimate as
# the source, the new and changed nets are estimated from their pins' places and the layers' mean RC, and
# every other net keeps its extracted parasitics (tried on release-2's routed database: slack unchanged,
# wire17051/A's net still 25.9 fF; repair_design then buffered it with a BUFx12f, 62 ps)
est::set_parasitics_src placement
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# margins of this stage, in ps: sign-off needs no more than a non-negative slack, and the short nets of new
# cells carry no extracted parasitics until the end of the stage
set post_route_hold_margin 5
set post_route_setup_margin 5
set post_route_setup_guard 10
set hold_cells [lmap size {1 2 3 4} {string cat HB${size}xp67_ASAP7_75t_ $primary_tag}]
set fast_tag [lindex $vt_tags end]

# cells and net pins as routed, to find what the repair changes; a cell's footprint is its master without
# the flavour, since the flavours of a cell share one layout
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set footprint [regsub {_[A-Z]+$} [[$inst getMaster] getName] ""]
        dict set cells [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    }
    return [list $cells $nets]
}

# the scan enable is free here as in the earlier stages
free_scan_enable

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
set worst_setup [worst_slack -corner slow -max]
set worst_hold [tcl::mathfunc::min [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
puts [format "post_route: before repair, setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
report_check_types -max_slew -max_capacitance -violators > $run_dir/post_route_electrical_before.rpt

global_route -start_incremental

# clock pins of registers and clock gates whose slew at the slow corner exceeds this many ps, against the
# specification's 60 ps at the typical corner; on the leaf wires the typical corner's slew is 0.875 (release-2:
# slot1_entry[0]_reg/CLK, 74 um from its far-leaf buffer, 69.6 ps at SS and 60.9 ps at TT in sign-off) to 0.94
# (top-route-7: port_valid[0]_reg/CLK, 109 and 102.5 ps) of the slow one's, so 60 ps here keeps the typical
# corner under 56.4 ps; at 80 ps, the bound before, release-2's pin passed here and failed sign-off
set post_route_clock_slew 60
# port registers whose clock arrives further than this many ps from the mean register arrival at either
# corner are trimmed, inside the specification's 62.5 ps (5% of the period)
set post_route_port_band 45

# a clock pin over the slew bound gets a copy of its leaf buffer halfway along the leaf wire, one level deeper;
# before the port registers' trim below and again after it, since the trim's slower flavours slow the edges
set split 0
proc split_clock_leaves {} {
    global post_route_clock_slew split
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $post_route_clock_slew} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "post_route: clock pin [get_full_name $pin] over the slew bound has no single cell driver"
        }
        set master [get_property [get_cells -of_objects $driver] ref_name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
        set slew [get_property $pin slew_max]
        set cell [insert_buffer -buffer_cell $master -load_pins $pin \
            -location [list [ord::dbu_to_microns [expr {($x + $dx) / 2}]] [ord::dbu_to_microns [expr {($y + $dy) / 2}]]] \
            -buffer_name post_route_clock_$split -net_name post_route_clock_net_$split]
        [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]] setSigType CLOCK
        puts [format "post_route: clock pin %s at %.1f ps, %.1f um from %s; %s added halfway, %.1f ps" [get_full_name $pin] \
            $slew [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] [get_full_name $driver] $master \
            [get_property $pin slew_max]]
        incr split
        incr count
    }
    puts "post_route: $count clock pins over the slew bound on leaf buffers of their own"
}
split_clock_leaves

# registers on port paths: those that an input port reaches through logic alone, and those that reach an
# output port so, the clock, reset, scan enable and test ports aside; registers and clock gates have a CLK pin
proc port_path_registers {} {
    global scan_enable_port
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $scan_enable_port} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list $net]
        set seen [dict create]
        while {[llength $front] > 0} {
            set net [lindex $front end]
            set front [lrange $front 0 end-1]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set terms [expr {$input ? [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] \
                : [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]}]
            foreach iterm $terms {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {![string match ICG* [[$inst getMaster] getName]]} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" &&
                            ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
                        lappend front $next
                    }
                }
            }
        }
    }
    return $found
}

# the port registers of a clock with their clock arrival against the mean of all its registers, in ps,
# {register {corner offset}}
proc port_offsets {clock ports} {
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets [dict create]
    dict for {pin corners} $pins {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $ports $name]} {
            continue
        }
        dict for {corner time} $corners {
            dict set offsets $name $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
    }
    return $offsets
}

# the registers that a clock cell drives, through buffers, inverters and clock gates
proc clock_cone {inst} {
    set found {}
    set front [list $inst]
    while {[llength $front] > 0} {
        set cell [lindex $front end]
        set front [lrange $front 0 end-1]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    continue
                }
                if {[string match ICG* [[$load getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                    lappend front $load
                } else {
                    lappend found [$load getName]
                }
            }
        }
    }
    return $found
}

# port registers outside the band move by the flavour of their clock cells, which keeps the layout and the
# wires: an early register's cells go to the slowest flavour, a late one's to the fastest, the cell nearest
# the register first, and only a cell whose other port registers all stand on the same side of the mean;
# one cell a register in each round, then the arrivals are read again
set slow_tag R
set ports [port_path_registers]
set trimmed 0
for {set round 0} {$round < 8} {incr round} {
    set offsets [port_offsets $balanced_clock $ports]
    set outside [dict filter $offsets script {name corners} {
        expr {[tcl::mathfunc::min {*}[dict values $corners]] < -$post_route_port_band ||
            [tcl::mathfunc::max {*}[dict values $corners]] > $post_route_port_band}
    }]
    set worst [tcl::mathfunc::max 0 {*}[lmap corners [dict values $offsets] {
        tcl::mathfunc::max {*}[lmap value [dict values $corners] {expr {abs($value)}}]}]]
    puts [format "post_route: port round %d, %d port registers, %d outside %.1f ps, worst %.1f ps" $round \
        [dict size $offsets] [dict size $outside] $post_route_port_band $worst]
    if {[dict size $outside] == 0} {
        break
    }
    set chosen [dict create]
    dict for {name corners} $outside {
        set early [expr {[tcl::mathfunc::min {*}[dict values $corners]] < -$post_route_port_band}]
        set tag [expr {$early ? $slow_tag : $fast_tag}]
        set net [[[ord::get_db_block] findInst $name] findITerm CLK]
        set net [$net getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getFirstOutput] ne "NULL"} {
            set cell [[$net getFirstOutput] getInst]
            set master [[$cell getMaster] getName]
            set other [regsub {_[A-Z]+$} $master _$tag]
            set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
                [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}}]
            if {$other ne $master && [llength [get_lib_cells -quiet */$other]] > 0} {
                set side_ok 1
                foreach load [clock_cone $cell] {
                    if {[dict exists $offsets $load]} {
                        set values [dict values [dict get $offsets $load]]
                        if {($early && [tcl::mathfunc::max {*}$values] > 0) || (!$early && [tcl::mathfunc::min {*}$values] < 0)} {
                            set side_ok 0
                            break
                        }
                    }
                }
                if {!$side_ok} {
                    break
                }
                dict set chosen [$cell getName] $other
                break
            }
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    if {[dict size $chosen] == 0} {
        puts "post_route: no clock cell left to trim"
        break
    }
    dict for {cell_name master} $chosen {
        set cell [get_cells $cell_name]
        puts "post_route: clock cell [get_full_name $cell] from [get_property $cell ref_name] to $master"
        replace_cell $cell $master
        incr trimmed
    }
}
puts "post_route: $trimmed clock cells to another flavour for the port registers"
split_clock_leaves

# a cell's flavour: another flavour keeps the layout and the extracted wires, so that nothing is routed again
proc flavour_master {cell tag} {
    set master [get_property $cell ref_name]
    set other [regsub {_[A-Z]+$} $master _$tag]
    if {$other eq $master || [llength [get_lib_cells -quiet */$other]] == 0} {
        return ""
    }
    return $other
}

# pins over their slew or capacitance limit, from the violator report
proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    foreach line [split [read [set channel [open $file]]] \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $channel
    return [lsort -unique $pins]
}

# signal slew and capacitance: the driver of a net over its limit moves to the fastest flavour where its own
# paths keep the hold margin; what is left goes to repair_design, without the platform's weak cells, whose
# new or resized cells are routed again
set flavour_swaps 0
foreach name [electrical_violators $run_dir/post_route_electrical_swap.rpt] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        puts "post_route: $name over its electrical limit is a port, left to repair_design"
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "post_route: $name over its electrical limit has no single cell driver, left to repair_design"
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set fast_master [flavour_master $cell $fast_tag]
    if {$fast_master eq ""} {
        continue
    }
    # a register's own inputs see another setup and hold time in the new flavour
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set inputs_before [tcl::mathfunc::min $post_route_hold_margin {*}[lmap input $inputs {get_property $input slack_min}]]
    replace_cell $cell $fast_master
    set inputs_after [tcl::mathfunc::min $post_route_hold_margin {*}[lmap input $inputs {get_property $input slack_min}]]
    if {[get_property $driver slack_min] < $post_route_hold_margin || $inputs_after < $inputs_before} {
        replace_cell $cell $master
        puts [format "post_route: %s over its electrical limit; %s to %s would break hold, kept" $name \
            [get_full_name $cell] $fast_master]
        continue
    }
    incr flavour_swaps
    puts "post_route: $name over its electrical limit; [get_full_name $cell] from $master to $fast_master"
}
set electrical_left [llength [electrical_violators $run_dir/post_route_electrical_swap.rpt]]
puts "post_route: $flavour_swaps drivers to the fastest flavour, $electrical_left pins over their limits left"
if {$electrical_left > 0} {
    set_dont_use $dont_use_cells
    # a margin of 10%: the estimate reads the layers' mean RC, 6% under a routed net with 170 of its 202 um
    # on M2 (345 ps estimated against 366 routed at wire17051/A); on release-2's extracted database this
    # margin gave 16 buffers, the one for that net a BUFx16f (248 ps estimated), where 20% gave 67 buffers and
    # 220 nets to route again, which took the repair route 2 h 30 min in four attempts
    repair_design -slew_margin 10 -cap_margin 10
}

# setup: the cells of each path under the margin move to the fastest flavour, the slowest stage first,
# one at a time; a flavour keeps the layout and the extracted wires, which resizing and buffers would lose
for {set round 0} {$round < 200} {incr round} {
    set paths [find_timing_paths -corner slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $post_route_setup_margin]
    if {[llength $paths] == 0} {
        break
    }
    set path [lindex $paths 0]
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set stages {}
    set previous ""
    set launch 1
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            # the launching register keeps its flavour
            if {!$launch} {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                set fast_master [regsub {_[A-Z]+$} $master _$fast_tag]
                if {$fast_master ne $master && [llength [get_lib_cells -quiet */$fast_master]] > 0} {
                    lappend stages [list [expr {$arrival - $previous}] $cell $master $fast_master]
                }
            }
            set launch 0
        }
        set previous $arrival
    }
    if {[llength $stages] == 0} {
        puts [format "post_route: %s setup %.1f ps left, no cell on its path to swap" [get_full_name $endpoint] $slack]
        break
    }
    lassign [lindex [lsort -real -decreasing -index 0 $stages] 0] delay cell master fast_master
    replace_cell $cell $fast_master
    puts [format "post_route: %s setup %.1f ps; %s from %s to %s, setup %.1f ps" [get_full_name $endpoint] $slack \
        [get_full_name $cell] $master $fast_master [get_property $endpoint slack_max]]
}

# hold by flavour: the cells of each endpoint's worst path under the margin, the endpoint's side first, move
# to the slowest flavour while the setup through each keeps the guard; the launching register and the clock
# network keep theirs
set slow_tag R
set hold_swaps 0
dict for {name values} [hold_misses] {
    lassign $values hold setup pin
    if {[get_property $pin is_port]} {
        continue
    }
    # a search frees the paths of the one before, so each path is read out at once: its slack and the
    # output pins of its cells, without registers and clock gates (which have a clock pin)
    set worst_slack ""
    set cells {}
    foreach corner {fast slow} {
        foreach path [find_timing_paths -corner $corner -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
            set path_slack [get_property $path slack]
            if {$worst_slack ne "" && $path_slack >= $worst_slack} {
                continue
            }
            set worst_slack $path_slack
            set cells {}
            foreach point [get_property $path points] {
                set point_pin [get_property $point pin]
                if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
                    continue
                }
                set cell [get_cells -of_objects $point_pin]
                if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] > 0} {
                    continue
                }
                lappend cells [list [get_full_name $cell] [get_full_name $point_pin]]
            }
        }
    }
    set swapped 0
    foreach item [lreverse $cells] {
        if {[get_property $pin slack_min] >= $post_route_hold_margin} {
            break
        }
        lassign $item cell_name pin_name
        set cell [get_cells $cell_name]
        set out_pin [get_pins $pin_name]
        set master [get_property $cell ref_name]
        set slow_master [flavour_master $cell $slow_tag]
        if {$slow_master eq ""} {
            continue
        }
        replace_cell $cell $slow_master
        if {[get_property $out_pin slack_max] < $post_route_setup_guard} {
            replace_cell $cell $master
            continue
        }
        incr swapped
    }
    incr hold_swaps $swapped
    puts [format "post_route: %s hold %.1f ps, setup %.1f ps; %d cells to the slowest flavour, hold %.1f ps, setup %.1f ps" \
        $name $hold $setup $swapped [get_property $pin slack_min] [get_property $pin slack_max]]
}
puts "post_route: $hold_swaps cells to the slowest flavour for hold"

# hold: a delay cell at each endpoint, the smallest first, sized up while the endpoint stays under the hold
# margin and keeps the setup guard; an endpoint still under the margin gets another in the next round
set misses [hold_misses]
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
# in full: the incrementally kept worst slack can be stale after the edits above (flow/report_corners.tcl)
sta::find_timing_cmd 1
set worst_setup [worst_slack -corner slow -max]
set worst_hold [tcl::mathfunc::min [worst_slack -corner fast -min] [worst_slack -corner slow -min]]
puts [format "post_route: after repair, setup %.1f ps, hold %.1f ps, %d hold cells" $worst_setup $worst_hold $index]

# what changed: new cells, cells of another footprint and nets of other pins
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
    set rerouted {}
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
            lappend rerouted $name
        }
    }
    # the router's first pass reads the wires of the untouched nets box by box, seven gcells a side, and
    # takes a pin into any box where a wire ends on it; a wire that runs along a pin's own metal across a box
    # edge gives the pin to the box beyond, which holds none of its access points, and the router stops there
    # (DRT-1231, seen on an SDFHx1's SI in top-route-2); such nets lose their wires as well, where the pin is
    # a standard cell's, whose few access points lie close together
    lassign [[$block getGCellGrid] getGridX] origin_x next_x
    lassign [[$block getGCellGrid] getGridY] origin_y next_y
    set box_x [expr {7 * ($next_x - $origin_x)}]
    set box_y [expr {7 * ($next_y - $origin_y)}]
    set crossing {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set points {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                set layers [list [$decoder getLayer]]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA && [info exists x]} {
                set via [$decoder getTechVia]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                continue
            }
            if {($x - $origin_x) % $box_x == 0 || ($y - $origin_y) % $box_y == 0} {
                foreach layer $layers {
                    lappend points [list $layer $x $y]
                }
            }
        }
        unset -nocomplain x y
        if {[llength $points] == 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
                continue
            }
            set transform [[$iterm getInst] getTransform]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set low [odb::new_Point [$shape xMin] [$shape yMin]]
                    set high [odb::new_Point [$shape xMax] [$shape yMax]]
                    $transform apply $low
                    $transform apply $high
                    lassign [lsort -integer [list [$low getX] [$high getX]]] x0 x1
                    lassign [lsort -integer [list [$low getY] [$high getY]]] y0 y1
                    foreach point $points {
                        lassign $point layer x y
                        if {$layer eq [$shape getTechLayer] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                            dict set crossing [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                        }
                    }
                }
            }
        }
    }
    dict for {name pin} $crossing {
        odb::dbWire_destroy [[$block findNet $name] getWire]
        lappend rerouted $name
        puts "post_route: $name is routed again, its wire crosses a box edge on $pin"
    }
    puts "post_route: [dict size $moved] cells placed anew, [llength $rerouted] nets routed again"
    set channel [open $run_dir/post_route_nets.txt w]
    puts $channel [join $rerouted \n]
    close $channel
    global_route -end_incremental

} else {
    global_route -end_incremental
}

# the repaired database, its changed nets without wires and with global route guides, for their detailed
# route (flow/route_changed.sh), after which the extraction stage's script fills and extracts it as the
# final database
write_db $run_dir/post_route.odb
