# Yushan-DDS hard tile, 1.6 GHz grade (G16): the specification's limits at an 800 MS/s DAC rate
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
period_ns = 0.625                  # 1.6 GHz, twice the 800 MS/s DAC rate
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# OUTLINE
# The grade is a drop-in for the 1.5 GHz tile: the same outline, 50.112 x 99.36 um.
[[goal]]
figure = "die_area_um2"
max = 4979.2
