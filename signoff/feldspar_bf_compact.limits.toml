# Feldspar-BF compact derivative sign-off limits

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
max_delay_ns = 7.18

# Sample clock, 139.264 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.1806
uncertainty_ns = [0.05, 0.215]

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
input_ns = [0.0, 4.67]
output_ns = [0.0, 4.67]

# Beam output, east edge, 40% of the sample period
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 2.87]
output_ns = [0.0, 2.87]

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

# The compact slot that the chip gives: die 1,748.64 by 1,168.02 um, core 1,729.44 by 1,152.90 um (3:2)
[[goal]]
figure = "die_width_um"
min = 1748.6
max = 1748.7

[[goal]]
figure = "die_height_um"
min = 1168.0
max = 1168.1

[[goal]]
figure = "die_area_um2"
min = 2042400
max = 2042500

# Streaming power outside the SRAMs in the workload's steady state, capped for both revisions at the final's
# bound; each revision's own stands in feldspar_bf_compact-REV.limits.toml. The SRAMs are left out because the
# analysis weighs their clock states as if A_MEN, A_WEN and A_REN were independent
[[goal]]
figure = "power_outside_srams_mw"
value = "power_mw - macro_power_mw"
max = 72.3
