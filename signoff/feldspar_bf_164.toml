# Feldspar-BF 163.84 MHz grade sign-off configuration

include = ["signoff/feldspar_bf_164.limits.toml", "signoff/feldspar_bf.shared.toml"]
name = "feldspar_bf_164-$rev"
design = "designs/164-$rev.json"

[vars]
rev = "base"

[[mode]]
name = "func"
sdc = ["constraints/func_164.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_164.sdc"]

# Activity for power from the sustained workload run, in its steady state: from the clk edge that takes
# the first beam of the first frame to the one that takes the last sample of the last frame, at the
# 6.1035 ns period (9,107 clk cycles), where every unit works. scripts/power_window.py derives the pair
# from the run, and make check-power-window compares it with the run of the current sources
[power]
workload = "+test=workload +period_ns=6.1035 +cases=build/eco1/src/tests/cases"
from_ns = 160935.012
to_ns = 216524.140

[files]
synth = "build/164-$rev/synth/synth.v"
def = "build/164-$rev/final/feldspar_bf.def"
gds = "build/164-$rev/final/feldspar_bf.gds"

# The slot of the released layout of the same revision
[frozen]
start = "build/$rev/final/feldspar_bf.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the released revision's slot, so the chip top changes only its clock and budgets: the same ports, pin shapes and places, pin order and die outline"

# The grade bench in its ports-only form, which reads tests/cases and the race vectors of make grade164-vectors
[[extra_bench]]
top = "grade_tb"
files = ["tests/grade164/grade_tb.sv"]
inc = ["tests/grade164"]
defines = ["FELDSPAR_164", "GRADE_REVISION_$rev", "GRADE_PORTS_ONLY"]
timescale = "1ns/1ps"
plusargs = ["+test=flag", "+test=latency", "+test=freeze +seed=1", "+test=race +seed=1"]

# The framing bench, which clears CTRL.enable in an open frame and in the zero fill before an early first sample's frame opens
[[extra_bench]]
top = "framing_tb"
files = ["tests/framing/framing_tb.sv"]
inc = ["tests/framing"]
defines = ["FELDSPAR_164", "FRAMING_REVISION_$rev"]
timescale = "1ns/1ps"
plusargs = ["+test=stop_short +period_ns=6.1035", "+test=stop_opened +period_ns=6.1035"]
