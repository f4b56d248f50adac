include = "signoff/yushan_tile.limits.toml"
design = "designs/yushan_tile.json"
patience = 3

# Release 1.4 is release 1.3's routed tile (release 1.2's, which is release 1.1's with spare cells) with
# cells swapped to a higher threshold. The tile's logic did not change, so its synthesized netlist is still
# that of 1.1.
[files]
synth = "build/yushan_tile/synth.v"
def = "build/yushan_tile_power/final.def"
gds = "build/yushan_tile_power/final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/yushan_tile_eco/final.def"
keep = ["placement", "logic", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
reason = "threshold swaps between twins of one footprint and pin shapes: no cell moves and no wire changes, only cell masters differ"

[[mode]]
name = "func"
sdc = ["constraints/yushan_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yushan_tile_shift.sdc"]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the tile through a lock-up latch, so the next tile may be clocked later"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer or test logic of its own; the port keeps the south edge the plan gives every tile"

# MACROS OF THE BENCH
# The tile is tested where it stands, in the top's bench, which needs the top's SRAM models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# PORT BUDGETS
# Chain ports run flop to flop between abutted tiles; the derivation is in the func SDC and the plan.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.03, 0.1533]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.03, 4.82]

[[timing.port]]
name = ["chain_*"]
modes = ["func"]
input_ns = [-0.022, 0.3533]
output_ns = [-0.03, 0.3533]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.022, 0.3333]
output_ns = [-0.03, 0.2333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.022, 5.0]
output_ns = [-0.03, 4.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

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
