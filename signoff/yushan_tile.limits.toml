# Yushan-DDS hard tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # planned 24,000 per tile, held at twice that

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"                   # the tile is routed on M1 to M6
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.666667               # 1.5 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# OUTLINE
# Fixed at RTL freeze: the scan netlist at 70% starting utilization, 50.112 x 99.36 um.
[[goal]]
figure = "die_area_um2"
max = 4979.2
