# synthesis
set top lkup_top
set design_json design.json
set sdc_files {constraints/lkup_top_func.sdc}
set clock_period 1250
set blackboxes {lkup_tile}

# scan
set scan_enable_port scan_en
# the reset synchronisers keep their asynchronous reset, which no scan flop of the kit has
set non_scan_masters {DFFASRHQNx1_ASAP7_75t_L}
