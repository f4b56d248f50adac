include = "signoff/yushan_tile.limits.toml"
design = "designs/yushan_tile.json"
patience = 3

[files]
synth = "build/yushan_tile/synth.v"
def = "build/yushan_tile/final.def"
gds = "build/yushan_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yushan_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yushan_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
