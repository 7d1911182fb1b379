# synthesis
set top lkup_top
set design_json design.json
set sdc_files {constraints/lkup_top_func.sdc}
set clock_period 1250
set blackboxes {lkup_tile}

# hardened blocks, by the folder of their views
set block_views {lkup_tile build/flow/lkup_tile/views}
set block_layouts {lkup_tile build/flow/lkup_tile/final.gds}
set block_chains {lkup_tile build/flow/lkup_tile/stitch.chains}

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# chains by clock: clock, first and last chain
set scan_chain_clocks {clk 0 14 pclk 15 15}
set sync_first_stage_pattern {.*_sync\.first_stage_reg}
# um counted for a step in a chain to a flop behind another clock gate
set scan_group_penalty 20.0
# the reset synchronisers keep their asynchronous reset, which no scan flop of the kit has
set non_scan_masters {DFFASRHQNx1_ASAP7_75t_L}

# floorplan: two rows of four tiles either side of the spine, the north row mirrored
set tile_pattern {u_tile_([ns])(\d)}
set die_margin 6.0
set channel_width 10.0
set spine_height 80.0
set macro_halo 2.0
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7

# pins: keys west and results east at spine height, the rest south at the middle channel of the south row
set side_pin_layer M4
set south_pin_layer M5
set pin_length 0.192
set west_pins {key0_valid key0_data key1_valid key1_data key0_ready key1_ready}
set east_pins {res0_valid res0_data res1_valid res1_data res0_ready res1_ready}
set south_channel {1 2}

# port registers by name, placed and fixed within reach of their pins
set key_registers {port[01]_data\[\d+\]_reg port_valid\[\d+\]_reg u_key_port\.ready_q_reg u_key_port\.u_port[01]_gate\.u_icg}
set result_registers {res[01]_data\[\d+\]_reg u_reorder\.g_stage\[\d+\]\.data\[\d+\]_reg u_reorder\.stage_valid\[\d+\]_reg u_reorder\.g_stage\[\d+\]\.u_stage_gate\.u_icg}
set port_register_reach 20.0
# the grant and its slot registers, fixed at the spine's centre
set grant_registers {slot[01]_entry\[\d+\]_reg slot[01]_valid_reg slot1_shared_reg core_ready_reg mover_req_valid_reg mover_req_urgent_reg scrub_taken_reg mover_valid_reg}
# the core reset synchroniser beside them, whose output gates the ready and result valid outputs at both edges
set core_reset_registers {u_core_reset_sync\.first_stage_reg u_core_reset_sync\.second_stage_reg}
set core_reset_offset 6.0
# the queue's entry storage, fixed as a block west of the grant registers (queue_block 1): a column for each
# entry at this pitch in um, a row for each bit of the fields in this order, every this many cell rows; off
# since top-route-7: with the block (top-route-5 and 6) global route took 54 to 77 min with extra passes against
# overflow and each detailed route pass ran 70 to 111 min, against 27 min and a 127 min detailed route in all
# for top-route-4 without it; the block was to close top-route-4's -28.5 ps on slot1_entry to the request keys,
# which the post-route repair's swaps took to +8.2 ps on that database (post-route-2)
set queue_block 0
set queue_entries 8
set queue_fields {entry_key entry_context entry_banks entry_north_bucket entry_south_bucket entry_tag}
set queue_gates {u_queue\.g_entry\[\d+\]\.u_entry_gate\.u_icg}
set queue_column_pitch 2.700
set queue_row_pitch 2
set queue_offset 4.0

# launch and capture registers of each bank, found from the tile pins, fixed in a band of the spine beside their tile
set bank_band_height 8.0

# m7: the chip top owns every third track over the whole outline, and the base revision keeps signals off m7 over the north row
set chip_track_layer M7
set chip_track_phase 0
set north_m7_blocked 1

# power grid
set rail_width 0.018
set rail_pitch 0.540
set strap_m5_width 0.120
set strap_m5_pitch 2.700
set strap_m6_width 0.288
set strap_m6_pitch 5.400
set strap_m8_width 1.600
set strap_m8_pitch 5.400
set strap_m9_width 3.000
set strap_m9_pitch 10.000
set stack_spacing 1.920
set stack_cuts 3
set bump_pitch 50.0
set bump_pad 16.0

# placement: at 0.60 (top-route-5) the spine's logic packed into one cluster about 140 um wide at the centre,
# where the guides' demand on m2 to m4 ran to three to five times the spine's mean, global route needed
# overflow passes (77 min) and the detailed route's first pass left 29,649 violations; at 0.45 (top-place-3)
# the cluster is about 170 um wide, for 18 ps less slack at global placement
set place_density 0.45

# clock tree and repair, margins in ps
set clock_layer M5
set balanced_clock clk
# setup margin: the worst path's data arrival came out 57 ps (5%) later after extraction than on the
# global routes in top-route-2, where the margin was 10
set setup_margin 30
set hold_margin 15
# gated clock branches evened out with the free-running registers on the first global routes, where
# top-route-2's gated branches were clocked 50 to 110 ps early
set balance_gated_clocks 1
# port registers more than this many ps before the free-running mean get a delay buffer, inside the port skew limit
set port_register_early 40.0
# registers and clock gates further than this many um from their leaf buffer get a leaf buffer of their own;
# at 50 um, top-route-4's pclk leaf clkbuf_1_0_0_pclk_regs drove ten registers 41 to 49 um away, 60.015 ps at TT
set far_leaf_reach 40

# post-route repair of hold, setup and slew on the extracted database, as the final stage
set post_route_repair 1

# paths reported apart: the matcher loop and the tile boundary
set report_path_sets {
    "tile busy flags" -through {get_pins u_tile_*/busy*}
    "grant register" -to {get_pins -hierarchical {slot*_valid_reg/D slot*_entry*_reg/D slot1_shared_reg/D mover_valid_reg/D mover_bank*_reg/D}}
    "launch to the tiles" -to {get_pins u_tile_*/bank*_req*}
    "capture from the tiles" -through {get_pins u_tile_*/bank*_rsp*}
}

# routing: the clock from m4 up, m2 keeps half its capacity for pin access beside the rails
set min_clock_layer M4
set routing_adjustments {M2 0.5 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
