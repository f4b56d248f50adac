include = "signoff/yushan_tile_g16.limits.toml"
design = "designs/yushan_tile_g16.json"
patience = 3

# The 1.6 GHz grade is laid out anew at 625 ps from the RTL as it stands, with release 1.2's spare cells.
[files]
synth = "build/yushan_tile_g16/synth.v"
def = "build/yushan_tile_g16/final.def"
gds = "build/yushan_tile_g16/final.gds"

# DROP-IN FOR RELEASE 1.4
[frozen]
start = "build/yushan_tile_power/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "the grade replaces release 1.4's tile in the same slot: placement, logic and the clock tree are left out because the tile is laid out again at 625 ps"

[[mode]]
name = "func"
sdc = ["constraints/yushan_tile_g16_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yushan_tile_g16_shift.sdc"]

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
# Chain ports run flop to flop between abutted tiles; the derivation is in the ports SDC and the plan.
# At 625 ps the chain ports get (625 - 20 + 60) / 2 = 332.5 ps, the south inputs half the period and the
# scan outputs half the period less 180 ps.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.03, 0.1325]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.03, 4.82]

[[timing.port]]
name = ["chain_*"]
modes = ["func"]
input_ns = [-0.022, 0.3325]
output_ns = [-0.03, 0.3325]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.022, 0.3125]
output_ns = [-0.03, 0.21875]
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
