# Feldspar-BF 163.84 MHz grade sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the final revision's estimate of 32,500 cells
cells = 65000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Twelve single-port 256x32 SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[timing]
# Longest bound on a crossing or an asynchronous input, one sample period
max_delay_ns = 6.10

# Sample clock, 163.84 MHz (160 kS/s per element)
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.1035
uncertainty_ns = [0.05, 0.183]

# AHB clock, 50 MHz, asynchronous to the sample clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift, 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sample input, west edge, 65% of the sample period
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.967]
output_ns = [0.0, 3.967]

# Beam output, east edge, 40% of the sample period
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 2.441]
output_ns = [0.0, 2.441]

# AHB-Lite, north edge
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every other port, and every port in scan shift, half of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained workload, one frame per 1,024 sample cycles
[[goal]]
figure = "bench_cycles_per_frame"
max = 1024

# First beam of a frame after its first sample, without back-pressure
[[goal]]
figure = "bench_max_first_beam_latency"
max = 1200

# The released outline, kept so that the grade drops into the same slot: die 1,884.96 by 1,258.74 um
[[goal]]
figure = "die_area_um2"
min = 2372600
max = 2372750
