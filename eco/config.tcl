source flow/top/config.tcl

# the functional constraints with the revision's port budgets, patched into the run folder
set sdc_files [list $::env(RUN_DIR)/lkup_top_func.sdc]
set base_dir $::env(BASE_DIR)

# result lanes on the east half of the north edge, over the two east tiles of the north row, in the base
# revision's pin order, on m7 tracks that are neither the chip's nor under the supply via stacks; the group
# ends near the east end, above the result port registers, because res0_ready and res1_ready had 22 ps of
# setup slack in the base revision
set eco_pins $east_pins
set eco_pin_tiles {u_tile_n2 u_tile_n3}
set eco_pin_layer M7
set eco_pin_pitch_tracks 12
set eco_pin_east_gap 2.0

# port buffers move below their pins and drive the m7 wire over the north row, about 140 um
set eco_port_buffer_master BUFx6f_ASAP7_75t_$primary_tag

# repeaters on the result nets, one at least every eco_repeater_spacing um of manhattan distance
set eco_repeater_master BUFx4_ASAP7_75t_$primary_tag
set eco_repeater_spacing 120.0

# hold cells come off the ready paths that the global routes give less than this setup slack, in ps: those
# routes read 104 ps on the base revision's worst ready path, which had 22 ps after extraction
set eco_ready_setup_margin 120

# and off the key paths under this setup slack, in ps: key0_valid reached port_valid[0]_reg through four hold
# cells, and missed by 46.8 ps after extraction at 688 ps, while the key data kept 99.9 ps
set eco_key_inputs {key0_valid key1_valid key0_data key1_data}
set eco_key_setup_margin 40

# hold margin of those removals on the global routes, in ps: they read 36.6 ps on key1_valid's path to
# port_valid[1]_reg with two of its hold cells out, where extraction gave -7.8 ps
set eco_hold_removal_margin 60

# the revision may add, resize or move this share of the top's cells, in percent
set eco_change_limit 3.0

# result paths reported apart
lappend report_path_sets \
    "result lanes" -to {get_ports {res0_valid res1_valid res0_data[*] res1_data[*]}} \
    "result ready" -from {get_ports {res0_ready res1_ready}} \
    "key lanes" -from {get_ports {key0_valid key1_valid key0_data[*] key1_data[*]}}

# the base revision's 25% reduction of m7 capacity left the global router too little room over the pin
# group, and it took the result nets round the tile through the die margin
dict set routing_adjustments M7 0.0

# the global router leaves m7 over a tile unused while the layer above lies outside the routing layers, so the
# revision's global routes reach up to m8, which keeps no capacity; detailed routing stays within m7
set eco_global_route_layer M8
dict set routing_adjustments M8 1.0
