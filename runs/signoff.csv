name,figure,value
lkup_tile,bench_idle_latency_cycles,11
lkup_tile,bench_keys_per_cycle,1.958
lkup_tile,bench_repeat_keys_per_cycle,2
lkup_tile,cell_area_um2,2697.36
lkup_tile,core_area_um2,20576.4
lkup_tile,die_area_um2,21450
lkup_tile,excepted_endpoints,0
lkup_tile,exceptions,1
lkup_tile,hold_slack_ns,0.009935
lkup_tile,period_ns,1.25
lkup_tile,power_mw,32.3997
lkup_tile,setup_slack_ns,0.081694
lkup_tile,synth_cells,12976
lkup_tile,timed_endpoints,18001
lkup_tile,wire_length_um,144361
lkup_top,bench_idle_latency_cycles,11
lkup_top,bench_keys_per_cycle,1.958
lkup_top,bench_repeat_keys_per_cycle,2
lkup_top,cell_area_um2,8340.43
lkup_top,core_area_um2,235133
lkup_top,die_area_um2,247976
lkup_top,excepted_endpoints,22758
lkup_top,exceptions,14
lkup_top,hold_slack_ns,0.006762
lkup_top,max_delays_ns,11.25
lkup_top,period_ns,1.25
lkup_top,power_mw,263.688
lkup_top,setup_slack_ns,0.003744
lkup_top,synth_cells,39299
lkup_top,timed_endpoints,55555
lkup_top,wire_length_um,938867
lkup_top_eco,bench_idle_latency_cycles,11
lkup_top_eco,bench_keys_per_cycle,1.958
lkup_top_eco,bench_repeat_keys_per_cycle,2
lkup_top_eco,cell_area_um2,8345.77
lkup_top_eco,core_area_um2,235133
lkup_top_eco,die_area_um2,247976
lkup_top_eco,eco_changed_cells_pct,0.302139
lkup_top_eco,excepted_endpoints,22758
lkup_top_eco,exceptions,14
lkup_top_eco,hold_slack_ns,0.006762
lkup_top_eco,max_delays_ns,11.25
lkup_top_eco,period_ns,1.25
lkup_top_eco,power_mw,263.702
lkup_top_eco,setup_slack_ns,0.003777
lkup_top_eco,synth_cells,39299
lkup_top_eco,timed_endpoints,55555
lkup_top_eco,wire_length_um,953245
