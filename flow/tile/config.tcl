# synthesis
set top lkup_tile
set design_json designs/lkup_tile.json
set sdc_files {constraints/lkup_tile_func.sdc}
set clock_period 1250
set blackboxes {}

# scan
set scan_enable_port scan_en
set non_scan_masters {}

# floorplan
set die_width 165.0
set die_height 130.0
set core_margin_x 0.540
set core_margin_y 2.160
set target_utilisation 52.0
set macro_halo 2.0
set tap_distance 25
set pin_edge north
set pin_layer M5
set pin_length 0.192
set min_routing_layer M2
set max_routing_layer M6

# instance paths of the SRAM wrappers, by bank and word
set bank_pattern {u_bank(\d)}
set key_pattern {u_key(\d)}
set result_pattern {u_result(\d)}

# power grid
set rail_width 0.018
set rail_pitch 0.540
set strap_m5_width 0.120
set strap_m5_pitch 2.700
set strap_m6_width 0.288
set strap_m6_pitch 5.400

# placement
set place_density 0.60
