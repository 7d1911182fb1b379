include = "signoff/lkup_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lkup_top/synth.v"
odb = "build/flow/lkup_top/final.odb"
gds = "build/flow/lkup_top/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lkup_tile"
lef = "build/flow/lkup_tile/views/lkup_tile.lef"
gds = "build/flow/lkup_tile/final.gds"
lib = { slow = "build/flow/lkup_tile/views/lkup_tile_ss.lib", typical = "build/flow/lkup_tile/views/lkup_tile_tt.lib", fast = "build/flow/lkup_tile/views/lkup_tile_ff.lib" }
report = "build/signoff/lkup_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lkup_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lkup_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through lkup_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode test_mode passes both reset pins straight to the internal resets, which are held inactive"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the byte offset bits of paddr are ignored"
