# setup and hold at each corner, one line a corner for the run records, then the worst paths. Timing is
# first updated in full: after a stage's insert_buffer and replace_cell edits, OpenSTA's incrementally kept
# worst slack can be stale (-809.9 ps printed by top-route-8's post-route repair, +8.4 ps after a full update)
sta::find_timing_cmd 1
set channel [open $run_dir/${stage_name}_corners.rpt w]
foreach corner {slow fast} {
    set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage_name $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    puts $line
    puts $channel $line
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $run_dir/${stage_name}_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $run_dir/${stage_name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/${stage_name}_electrical.rpt
report_design_area
