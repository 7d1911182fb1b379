include = "signoff/lkup_tile.limits.toml"
design = "designs/lkup_tile.json"

[files]
synth = "build/lkup_tile/1_synth.v"
odb = "build/lkup_tile/6_final.odb"
gds = "build/lkup_tile/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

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
