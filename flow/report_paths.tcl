# worst setup paths: slack, logic levels (cells after the launching one), wire length, startpoint, endpoint
# the wire length adds the manhattan distance from each driver to the load on the path, in um
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        return [lrange [$iterm getAvgXY] 1 2]
    }
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc path_line {path_end} {
    set levels 0
    set wire 0
    set driver {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set location [pin_location $pin]
        set port [get_property $pin is_port]
        set output [expr {[get_property $pin direction] eq "output"}]
        if {($output && !$port) || (!$output && $port)} {
            incr levels
            set driver $location
        } elseif {$driver ne ""} {
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $driver 0]) + abs([lindex $location 1] - [lindex $driver 1])}]
        }
    }
    return [format "%9.1f  %6d  %7.1f  %-44s  %s" [get_property $path_end slack] [expr {$levels - 1}] \
        [ord::dbu_to_microns $wire] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc path_lines {channel title path_ends} {
    puts $channel "$title\n"
    puts $channel [format "%9s  %6s  %7s  %-44s  %s" slack levels wire_um startpoint endpoint]
    set lines {}
    foreach path_end $path_ends {
        lappend lines [list [get_property $path_end slack] [path_line $path_end]]
    }
    foreach line [lsort -real -index 0 $lines] {
        puts $channel [lindex $line 1]
    }
    puts $channel ""
}

set channel [open $run_dir/$stage_name.paths w]
path_lines $channel "worst endpoints" [find_timing_paths -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1]

# paths that the level names for a report of their own
if {[info exists report_path_sets]} {
    foreach {title option query} $report_path_sets {
        path_lines $channel $title [find_timing_paths -path_delay max $option [eval $query] -group_path_count 10 -endpoint_path_count 1]
    }
}
close $channel
