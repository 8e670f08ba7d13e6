# Feldspar-BF low-power spin sign-off configuration

include = ["signoff/feldspar_bf_lp.limits.toml", "signoff/feldspar_bf_lp-$rev.limits.toml", "signoff/feldspar_bf.shared.toml"]
name = "feldspar_bf_lp-$rev"
design = "designs/lp-$rev.json"

[vars]
rev = "base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Activity for power from the sustained workload run, in its steady state: from the clk edge that takes
# the first beam of the first frame to the one that takes the last sample of the last frame, at the
# 7.1806 ns period (9,113 clk cycles), where every unit works. scripts/power_window.py derives the pair
# from the run of the spin's sources, and make check-power-window compares it with the run of the current sources
[power]
workload = "+test=workload +cases=build/eco1/src/tests/cases"
from_ns = 186346.130
to_ns = 251777.470
# Each SRAM's clock-edge energy counted edge by edge in the window less the analysis's independent weighting of it,
# (11.904 - 3.002) / 12 mW in both revisions (make sram-energy), so that power_mw is the figure for the top and the IR
# check sees the SRAMs' real current. It leaves power_mw - macro_power_mw unchanged (runs/2026-12-22-lp-spin.rst)
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.742

[files]
synth = "build/lp-$rev/synth/synth.v"
def = "build/lp-$rev/final/feldspar_bf.def"
gds = "build/lp-$rev/final/feldspar_bf.gds"

# The slot of the released layout of the same revision
[frozen]
start = "build/$rev/final/feldspar_bf.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spin drops into the released revision's slot, so the chip top changes nothing: the same ports, pin shapes and places, pin order and die outline"

# The spin's own bench in its ports-only form: frames in the first cycle after the idle gate shuts, a sample held
# while disabled, each reset alone while stopped, waited reads, table writes while stopped and back-pressure while
# the pipeline drains
[[extra_bench]]
top = "lp_tb"
files = ["tests/lp/lp_tb.sv"]
inc = ["tests/lp"]
defines = ["LP_REVISION_$rev"]
timescale = "1ns/1ps"
plusargs = ["+test=shut_frame", "+test=held_sample", "+test=reset_stopped", "+test=waited_read", "+test=stopped_writes", "+test=drain_backpressure"]

# The framing bench, which clears CTRL.enable in an open frame and in the zero fill before an early first sample's frame opens
[[extra_bench]]
top = "framing_tb"
files = ["tests/framing/framing_tb.sv"]
inc = ["tests/framing"]
defines = ["FRAMING_REVISION_$rev"]
timescale = "1ns/1ps"
plusargs = ["+test=stop_short", "+test=stop_opened"]
