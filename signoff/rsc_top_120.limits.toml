# WAVELET-RSC engine, 120 MHz speed grade: the block's limits with core_clk
# at 120 MHz in functional mode; memory test stays at 100 MHz from the pins
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this is the ceiling
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# scan shift runs every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["mbist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "gyro_clk"
modes = ["func", "mbist"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "mbist_*"
modes = ["mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the sensor front end abuts the west edge
[[timing.port]]
name = "pixel_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the video DMA is across the die
[[timing.port]]
name = "pixel_out_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "gyro_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# sustained output rate of the workload run, in pixels per core_clk cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.999

# outline frozen at RTL freeze, 3,139.20 x 1,961.82 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 6158546
