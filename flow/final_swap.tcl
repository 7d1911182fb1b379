# last electrical and setup repair of a routed level by flavour, on its final routed and extracted database
#
# Routing the post-route repair's changed nets moves the wires beside them: on top-route-8 a rerouted piece of
# an APB input net ran beside net16856 and added 4.4 fF of coupling, so output16873/A read 330.4 ps of slew at
# SS against 320 on the final database, where the repair had seen it under its limit. Here the driver of each
# pin over its slew or capacitance limit on the final parasitics moves to the fastest flavour where its paths
# keep the hold margin. A flavour keeps the cell's layout and pins, so no wire changes and the extracted
# parasitics stay those of the layout; the database, netlist and DEF are written again, the parasitics file
# gets the new driver names, and the reports are made again. Setup paths under a margin at SS get the same
# treatment, cell by cell (below). A pin that a flavour does not bring under its limit, or a setup path left
# under zero, fails the stage.

source flow/platform.tcl
source $::env(LEVEL_CONFIG)
set run_dir $::env(RUN_DIR)
set stage final
set hold_margin 5
set fast_tag [lindex $vt_tags end]
read_corner_libraries
# the database as written before extraction, with the router's patches
read_db $run_dir/$stage.odb
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $run_dir/$stage.spef
}
set ::clock_tree_built 1
source flow/read_constraints.tcl

proc violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $channel
    return [lsort -unique $pins]
}

set swaps {}
foreach name [violators $run_dir/final_swap_before.rpt] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        puts "final_swap: $name over its electrical limit is a port"
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "final_swap: $name over its electrical limit has no single cell driver"
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set fast_master [regsub {_[A-Z]+$} $master _$fast_tag]
    if {$fast_master eq $master || [llength [get_lib_cells -quiet */$fast_master]] == 0} {
        puts "final_swap: $name over its electrical limit; [get_full_name $cell] is $master already"
        continue
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set inputs_before [tcl::mathfunc::min $hold_margin {*}[lmap input $inputs {get_property $input slack_min}]]
    replace_cell $cell $fast_master
    set inputs_after [tcl::mathfunc::min $hold_margin {*}[lmap input $inputs {get_property $input slack_min}]]
    if {[get_property $driver slack_min] < $hold_margin || $inputs_after < $inputs_before} {
        replace_cell $cell $master
        puts "final_swap: $name over its electrical limit; [get_full_name $cell] to $fast_master would break hold, kept"
        continue
    }
    lappend swaps [get_full_name $cell] $master $fast_master
    puts [format "final_swap: %s over its electrical limit; %s from %s to %s, slew %.1f ps" $name \
        [get_full_name $cell] $master $fast_master [get_property $pin slew_max]]
}
# setup: a path under the margin below at the slow corner moves its slowest cell that can take it to the fastest flavour,
# one at a time, where the cell's own paths keep the hold margin; the launching register keeps its flavour
# (the ECO revision's res0_ready path to u_reorder.g_stage[3]'s clock gate read -4.3 ps on its extracted
# database, where its buffering stage had estimated +121.7 ps for the ready inputs)
# paths under this many ps take the treatment, and only one under zero fails the stage: over both levels
# flat (make flat-timing), top-route-10's worst setup read 0.8 ps under the top's own (+2.9 against +3.7 ps)
set setup_margin 3
set tried {}
for {set round 0} {$round < 100} {incr round} {
    set paths [find_timing_paths -corner slow -path_delay max -group_path_count 1 -endpoint_path_count 1 \
        -slack_max $setup_margin]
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
            if {!$launch} {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                set fast_master [regsub {_[A-Z]+$} $master _$fast_tag]
                if {$fast_master ne $master && [llength [get_lib_cells -quiet */$fast_master]] > 0
                    && [get_full_name $cell] ni $tried} {
                    lappend stages [list [expr {$arrival - $previous}] $cell $master $fast_master $pin]
                }
            }
            set launch 0
        }
        set previous $arrival
    }
    if {[llength $stages] == 0} {
        puts [format "final_swap: %s setup %.1f ps, no cell on its path left to swap" [get_full_name $endpoint] $slack]
        break
    }
    lassign [lindex [lsort -real -decreasing -index 0 $stages] 0] delay cell master fast_master driver
    lappend tried [get_full_name $cell]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set inputs_before [tcl::mathfunc::min $hold_margin {*}[lmap input $inputs {get_property $input slack_min}]]
    replace_cell $cell $fast_master
    set inputs_after [tcl::mathfunc::min $hold_margin {*}[lmap input $inputs {get_property $input slack_min}]]
    if {[get_property $driver slack_min] < $hold_margin || $inputs_after < $inputs_before} {
        replace_cell $cell $master
        puts "final_swap: [get_full_name $endpoint] setup; [get_full_name $cell] to $fast_master would break hold, kept"
        continue
    }
    lappend swaps [get_full_name $cell] $master $fast_master
    puts [format "final_swap: %s setup %.1f ps; %s from %s to %s, setup %.1f ps" [get_full_name $endpoint] $slack \
        [get_full_name $cell] $master $fast_master [get_property $endpoint slack_max]]
}
# in full, since the incrementally kept worst slack can be stale after replace_cell (flow/report_corners.tcl)
sta::find_timing_cmd 1
set setup_left [worst_slack -corner slow -max]

set left [violators $run_dir/final_swap_after.rpt]
puts [format "final_swap: %d cells to the fastest flavour; %d pins over their electrical limits and setup %.1f ps at the slow corner left" [expr {[llength $swaps] / 3}] [llength $left] $setup_left]
if {[llength $left] > 0} {
    error "final_swap: pins over their electrical limits left: [join $left {, }]"
}
if {$setup_left < 0} {
    error [format "final_swap: setup %.1f ps left at the slow corner" $setup_left]
}

if {[llength $swaps] > 0} {
    set fillers {}
    foreach tag $vt_tags {
        foreach master $filler_masters {
            lappend fillers [regsub {_[A-Z]+$} $master _$tag]
        }
    }
    write_db $run_dir/$stage.odb
    write_def $run_dir/$stage.def
    write_verilog -remove_cells [concat $fillers $tap_master] $run_dir/$stage.v

    # the parasitics file names each net's driver cell; only those of the swapped cells change
    set channel [open $run_dir/$stage.spef]
    set lines [split [read $channel] \n]
    close $channel
    set index {}
    set in_map 0
    foreach line $lines {
        if {$line eq "*NAME_MAP"} {
            set in_map 1
        } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> key name]} {
            dict set index $name $key
        } elseif {$in_map && [string match "\*PORTS*" $line]} {
            break
        }
    }
    set renames {}
    foreach {cell master fast_master} $swaps {
        set escaped [string map {[ \\[ ] \\] / \\/} $cell]
        set key [expr {[dict exists $index $cell] ? [dict get $index $cell] : [dict exists $index $escaped] ? [dict get $index $escaped] : ""}]
        if {$key eq ""} {
            error "final_swap: $cell is not in the name map of $stage.spef"
        }
        dict set renames $key [list $master $fast_master]
    }
    set changed 0
    set found {}
    set position 0
    foreach line $lines {
        if {[regexp {^\*I (\*\d+):(\S+) O \*D (\S+)$} $line -> key pin master] && [dict exists $renames $key]} {
            lassign [dict get $renames $key] old new
            if {$master ne $old} {
                error "final_swap: $stage.spef names $master for $key, not $old"
            }
            lset lines $position "*I $key:$pin O *D $new"
            dict set found $key 1
            incr changed
        }
        incr position
    }
    if {[dict size $found] != [dict size $renames]} {
        error "final_swap: [dict size $found] of [dict size $renames] swapped cells found as drivers in $stage.spef"
    }
    set out [open $run_dir/$stage.spef.partial w]
    puts -nonewline $out [join $lines \n]
    close $out
    file rename -force $run_dir/$stage.spef.partial $run_dir/$stage.spef
    puts "final_swap: $changed driver names changed in $stage.spef"
}

set stage_name $stage
source flow/report_corners.tcl
source flow/report_paths.tcl
