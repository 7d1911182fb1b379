# worst setup paths: slack, logic levels (cells after the launching one), startpoint, endpoint
set channel [open $run_dir/$stage_name.paths w]
puts $channel [format "%9s  %6s  %-44s  %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    set levels 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr levels
        }
    }
    puts $channel [format "%9.1f  %6d  %-44s  %s" [get_property $path_end slack] [expr {$levels - 1}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $channel
