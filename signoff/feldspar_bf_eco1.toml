# Feldspar-BF ECO 1 sign-off configuration

include = "signoff/feldspar_bf.common.toml"
name = "feldspar_bf_eco1-$rev"
design = "designs/eco1-$rev.json"

[vars]
rev = "base"

# Activity for power from the sustained workload run, in its steady state: from the clk edge that takes
# the first beam of the first frame to the one that takes the last sample of the last frame, at the
# 7.1806 ns period (9,113 clk cycles), where every unit works. scripts/power_window.py derives the pair
# from the run, and make check-power-window compares it with the run of the current sources
[power]
workload = "+test=workload +cases=build/eco1/src/tests/cases"
from_ns = 186346.130
to_ns = 251777.470

[files]
synth = "build/$rev-eco1/synth/synth.v"
def = "build/$rev-eco1/final/feldspar_bf.def"
gds = "build/$rev-eco1/final/feldspar_bf.gds"

# The change against the released layout
[frozen]
start = "build/$rev/final/feldspar_bf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 adds the flag's cells in free sites of the released layout and reroutes only the nets whose pins changed"

# Bounds on the change, from the plan's cell and net counts
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "nets_rerouted"
max = 40

# The framing bench, which clears CTRL.enable in an open frame and in the zero fill before an early first sample's frame opens
[[extra_bench]]
top = "framing_tb"
files = ["build/eco1/src/tests/framing/framing_tb.sv"]
inc = ["build/eco1/src/tests/framing"]
defines = ["FRAMING_REVISION_$rev"]
timescale = "1ns/1ps"
plusargs = ["+test=stop_short +cases=build/eco1/src/tests/cases", "+test=stop_opened +cases=build/eco1/src/tests/cases"]
