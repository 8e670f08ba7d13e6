# Feldspar-BF ECO 2 sign-off configuration

include = ["signoff/feldspar_bf_164.limits.toml", "signoff/feldspar_bf.shared.toml", "signoff/feldspar_bf_eco2.bench-$rev.toml"]
name = "feldspar_bf_eco2-$rev"
design = "designs/eco2-$rev.json"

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
workload = "+test=workload +period_ns=6.1035 +cases=build/eco2/src/tests/cases"
from_ns = 160935.012
to_ns = 216524.140

[files]
synth = "build/164-$rev-eco2/reference/feldspar_bf.v"
def = "build/164-$rev-eco2/final/feldspar_bf.def"
gds = "build/164-$rev-eco2/final/feldspar_bf.gds"

# The change against the grade's layout of the same revision, in metal and vias alone
[frozen]
start = "build/164-$rev/final/feldspar_bf.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 2 connects spare cells by metal and vias: every cell, filler cells included, stays in its place (base_layers); the ports, pin shapes, pin order and outline stay those of the slot; the clock tree keeps its cells, places and sinks, since the used flop was clocked from the start. netlist and logic change by design, and placement is held by base_layers"

# Bounds on the change, from the plan's cell and net counts
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
