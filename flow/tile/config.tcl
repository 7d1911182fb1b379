# synthesis
set top lkup_tile
set design_json designs/lkup_tile.json
set sdc_files {constraints/lkup_tile_func.sdc}
set clock_period 1250
set blackboxes {}

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# chains by clock: clock, first and last chain
set scan_chain_clocks {clk 0 3}
set sync_first_stage_pattern {.*_sync\.first_stage_reg}
# um counted for a step in a chain to a flop behind another clock gate
set scan_group_penalty 20.0
set non_scan_masters {}

# floorplan
set die_width 165.0
set die_height 130.0
set core_margin_x 0.540
set core_margin_y 2.160
set target_utilisation 52.0
set macro_halo 2.0
# six m4 tracks between the stacked result SRAMs, which keeps their m4 pins on the track grid: abutted, the upper
# one's lowest pin is 48 nm above its edge, too close to the m4 obstruction of the one below for the router
set sram_stack_gap 0.288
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

# clock tree and repair, margins in ps
set clock_layer M5
set balanced_clock clk
set setup_margin 10
set hold_margin 15

# routing: the clock from m4 up, m2 keeps half its capacity for pin access beside the rails
set min_clock_layer M4
set routing_adjustments {M2 0.5 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
