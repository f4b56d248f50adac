include = ["signoff/yushan_dds_g16.limits.toml"]
design = "designs/yushan_dds_g16.json"
patience = 4

# Release 1.6 of the 1.6 GHz grade is its release 1.5.1 with the staging-busy change by a functional
# ECO, and the grade's tiles. Its 1.5.1 top was laid out anew at 625 ps from release 1.5.1's RTL, with
# release 1.2's spare cells, in the outline, pins and pin order of release 1.4. The synthesized netlist is
# the resynthesis of rtl/ with the grade's settings.
[files]
synth = "build/yushan_dds_g16_status/synth.v"
def = "build/yushan_dds_g16_status/final.def"
gds = "build/yushan_dds_g16_status/final.gds"

# FROZEN LAYOUT
# Every placed cell of 1.5.1 keeps its place, and pins, outline, ports and the clock tree stay.
[frozen]
start = "build/yushan_dds_g16/final.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
# The inverter that drove the staging-busy register's input gives way to the change's NAND2
# (flow/top/status_edits.tcl).
except = ["_27743_"]
reason = "three gates in front of the staging-busy register are placed in free sites, the inverter that they replace is removed, and the nets that they touch are routed again"

[[mode]]
name = "func"
sdc = ["constraints/yushan_dds_g16_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yushan_dds_g16_shift.sdc"]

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
lef = "build/yushan_tile_g16/yushan_tile.lef"
gds = "build/yushan_tile_g16/final.gds"
lib = { slow = "build/yushan_tile_g16/yushan_tile_ss.lib", typical = "build/yushan_tile_g16/yushan_tile_tt.lib", fast = "build/yushan_tile_g16/yushan_tile_ff.lib" }
report = "build/signoff/yushan_tile_g16/report.json"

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
input_ns = [0.0, 0.3125]

[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
output_ns = [0.0, 0.250]

# The release of core_rst_n takes sync_in's budget in both modes (the plan, Reset release). reg_rst_n
# falls under the register port's entries.
[[timing.port]]
name = ["core_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3125]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
# The register port crosses to the core by a four-phase handshake: the request and acknowledge levels
# pass two-flop synchronizers, and address, write flag, write data and read data are held stable from
# the request until the acknowledge has fallen.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.cross_ack", "u_reg_port.cross_req"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_alive", "u_reg_port.reg_alive"]
stages = 3
reason = "each side's out-of-reset flag; the other side's raw reset clears only the first of three stages, so its fall is resynchronized by two clean stages"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second", "u_reg_port.u_core_ready_sync.u_first"]
reason = "asserted asynchronously, released through the core domain's reset synchronizer; it also clears the first stage of the register side's view of the core"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_first", "u_reg_reset_sync.u_second", "u_reg_file.u_reg_ready_sync.u_first"]
reason = "asserted asynchronously, released through the register domain's reset synchronizer; it also clears the first stage of the core's view of the register side"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
to = ["core_reset_root_n", "reg_reset_root_n"]
reason = "the synchronized reset asserts at once through the synchronizer's clear and releases on a clock edge; the first register of each reset tree takes it as the first stage of a synchronizer for the assertion, and only registers follow it (own reset-domain check)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_we", "u_reg_port.cross_addr", "u_reg_port.cross_wdata"]
to = ["u_reg_file.access_we", "u_reg_file.access_addr", "u_reg_file.access_wdata"]
reason = "held stable by the register side from the request until the acknowledge has fallen; the core loads them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.cross_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held stable by the core from its acknowledge until the request falls; the register side loads it when the synchronized acknowledge rises"

# POWER
# The workload run prints the window in which every tone runs and the sequencer stages a second batch.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
