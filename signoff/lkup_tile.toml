include = "signoff/lkup_tile.limits.toml"
design = "designs/lkup_tile.json"

[files]
synth = "build/flow/lkup_tile/synth.v"
odb = "build/flow/lkup_tile/final.odb"
gds = "build/flow/lkup_tile/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/lkup_fakeram.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/lkup_fakeram.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lkup_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lkup_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"

[[timing.port]]
name = ["busy*"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
