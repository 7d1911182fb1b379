include = ["signoff/lkup_top.limits.toml", "signoff/lkup_top_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/lkup_top/synth.v"
odb = "build/flow/lkup_top/final.odb"
gds = "build/flow/lkup_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/lkup_fakeram.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/lkup_fakeram.sv"]

[[macro]]
name = "lkup_tile"
lef = "build/flow/lkup_tile/views/lkup_tile.lef"
gds = "build/flow/lkup_tile/final.gds"
lib = { slow = "build/flow/lkup_tile/views/lkup_tile_ss.lib", typical = "build/flow/lkup_tile/views/lkup_tile_tt.lib", fast = "build/flow/lkup_tile/views/lkup_tile_ff.lib" }
report = "build/signoff/lkup_tile/report.json"

[[rebuilt]]
committed = "signoff/lkup_top_power.toml"
built = "build/flow/lkup_top/power_sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/lkup_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lkup_top_shift.sdc"]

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
