# Feldspar-BF ECO 1 sign-off configuration

include = "signoff/feldspar_bf.common.toml"
name = "feldspar_bf_eco1-$rev"
design = "designs/eco1-$rev.json"

[vars]
rev = "base"

# Activity for power from the sustained workload run
[power]
workload = "+test=workload +cases=build/eco1/src/tests/cases"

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
