# Feldspar-BF sign-off configuration

include = "signoff/feldspar_bf.common.toml"
name = "feldspar_bf-$rev"
design = "designs/$rev.json"

[vars]
rev = "base"

# Activity for power from the sustained workload run, in its steady state: from the clk edge that takes
# the first beam of the first frame to the one that takes the last sample of the last frame, at the
# 7.1806 ns period (9,113 clk cycles), where every unit works. scripts/power_window.py derives the pair
# from the run, and make check-power-window compares it with the run of the current sources
[power]
workload = "test=workload"
from_ns = 186346.130
to_ns = 251777.470

[files]
synth = "build/$rev/synth/synth.v"
def = "build/$rev/final/feldspar_bf.def"
gds = "build/$rev/final/feldspar_bf.gds"

# The framing bench, which clears CTRL.enable in an open frame and in the zero fill before an early first sample's frame opens
[[extra_bench]]
top = "framing_tb"
files = ["tests/framing/framing_tb.sv"]
inc = ["tests/framing"]
defines = ["FRAMING_REVISION_$rev"]
timescale = "1ns/1ps"
plusargs = ["+test=stop_short", "+test=stop_opened"]
