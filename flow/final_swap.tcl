# last electrical repair of a level with the post-route repair, on its final routed and extracted database
#
# Routing the post-route repair's changed nets moves the wires beside them: on top-route-8 a rerouted piece of
# an APB input net ran beside net16856 and added 4.4 fF of coupling, so output16873/A read 330.4 ps of slew at
# SS against 320 on the final database, where the repair had seen it under its limit. Here the driver of each
# pin over its slew or capacitance limit on the final parasitics moves to the fastest flavour where its paths
# keep the hold margin. A flavour keeps the cell's layout and pins, so no wire changes and the extracted
# parasitics stay those of the layout; the database, netlist and DEF are written again, the parasitics file
# gets the new driver names, and the reports are made again. A pin that a flavour does not bring under its
# limit fails the stage.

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
set left [violators $run_dir/final_swap_after.rpt]
puts "final_swap: [expr {[llength $swaps] / 3}] drivers to the fastest flavour, [llength $left] pins over their limits left"
if {[llength $left] > 0} {
    error "final_swap: pins over their electrical limits left: [join $left {, }]"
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
