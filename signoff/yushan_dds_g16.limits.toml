# Yushan-DDS slice, top level, 1.6 GHz grade (G16): the specification's limits at an 800 MS/s DAC rate
kind = "block"
kit = "asap7"
cells = 40000                      # planned 20,000 at the top, held at twice that

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 3.0, fakeregfile_128x64 = 3.0 }   # estimate per SRAM

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625                  # 1.6 GHz, twice the 800 MS/s DAC rate
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORTS
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["sync_in"]
modes = ["func"]
input_ns = [0.0, 0.3125]           # half the core period, as at 1.5 GHz

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.250]           # 0.4 of the core period, as at 1.5 GHz

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_tones"             # tones checked against the model in the workload run
min = 96

[[goal]]
figure = "bench_cycles_per_sample" # core cycles between samples in the workload run
max = 2.0

# OUTLINE
# The grade is a drop-in for the 1.5 GHz slice: the same outline, 345.222 x 209.52 um.
[[goal]]
figure = "die_area_um2"
max = 72331
