include = "signoff/yushan_dds.limits.toml"
design = "designs/yushan_dds.json"
patience = 4

[files]
synth = "build/yushan_dds/synth.v"
def = "build/yushan_dds/final.def"
gds = "build/yushan_dds/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yushan_dds_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yushan_dds_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "yushan_tile"
lef = "build/yushan_tile/yushan_tile.lef"
gds = "build/yushan_tile/final.gds"
lib = { slow = "build/yushan_tile/yushan_tile_ss.lib", typical = "build/yushan_tile/yushan_tile_tt.lib", fast = "build/yushan_tile/yushan_tile_ff.lib" }

# PORT BUDGETS
# The specification gives the functional ports' budgets in the locked limits. Scan and test ports take a
# tenth of their clock's period in every mode, and in shift mode the functional ports keep their budgets.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["sync_in"]
modes = ["shift"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
output_ns = [0.0, 0.267]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# POWER
# The workload run prints the window in which every tone runs and the sequencer stages a second batch.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
