include = ["signoff/lkup_top.limits.toml", "signoff/lkup_top_power.toml"]
design = "design.json"
patience = 4

# the base revision's routed top, the revision built on it, and the tile
[vars]
base = "build/flow/lkup_top"
eco = "build/flow/lkup_top_eco"
tile = "build/flow/lkup_tile"

[files]
synth = "$base/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the revision moves the result pins, moves and resizes their port buffers, takes hold cells off the ready paths and adds repeaters, on the base revision's routed database; the clock tree, the registers, the ports and the outline stay"

[[macro]]
name = "fakeram_256x128"
model = ["tb/lkup_fakeram.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/lkup_fakeram.sv"]

[[macro]]
name = "lkup_tile"
lef = "$tile/views/lkup_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/lkup_tile_ss.lib", typical = "$tile/views/lkup_tile_tt.lib", fast = "$tile/views/lkup_tile_ff.lib" }
report = "build/signoff/lkup_tile/report.json"

[[rebuilt]]
committed = "signoff/lkup_top_power.toml"
built = "$base/power_sources.toml"

[[mode]]
name = "func"
sdc = ["$eco/lkup_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lkup_top_shift.sdc"]

# the revision's input and output delays; each entry follows the catch-all of the limits, which it tightens
# for these ports alone in functional mode
[[timing.port]]
name = ["key0_valid", "key1_valid", "key0_data", "key1_data"]
modes = ["func"]
input_ns = [0.0, 0.688]

[[timing.port]]
name = ["res0_valid", "res1_valid", "res0_data", "res1_data"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement, and the tiles' scan inputs, tied low in the RTL, are rewired into the top's chains; with scan_en at 0 they reach only the unselected scan inputs of the tiles' flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through lkup_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q_reg", "u_apb.acknowledge_reg", "u_apb.ready_reg"]
reason = "request, acknowledge and core ready of the four-phase command handshake, each through its own two-flop lkup_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.op_q[*]_reg", "u_apb.inject_q[*]_reg", "u_apb.key_hi_q[*]_reg", "u_apb.key_lo_q[*]_reg", "u_apb.result_q[*]_reg", "u_apb.bank_q[*]_reg", "u_apb.bucket_q[*]_reg", "u_apb.slot_q[*]_reg", "u_apb.thr_start_q[*]_reg", "u_apb.thr_stop_q[*]_reg"]
reason = "command fields, held stable from request to acknowledge and copied into clk by clock gates that the synchronised request enables"

[[crossing]]
scheme = "qualified"
from = ["u_apb.acknowledge_error_reg", "u_apb.core_status[*]_reg"]
reason = "error flag and status snapshot, held stable by the core while it acknowledges and copied into pclk on the synchronised acknowledge"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the byte offset bits of paddr are ignored"

# at most 3% of the base revision's cells added, removed, resized or moved; a cell both moved and resized
# counts twice here, so this bounds the share from above
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
