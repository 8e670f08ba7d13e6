# Feldspar-BF sign-off configuration

include = "signoff/feldspar_bf.common.toml"
name = "feldspar_bf-$rev"
design = "designs/$rev.json"

[vars]
rev = "base"

# Activity for power from the sustained workload run
[power]
workload = "test=workload"

[files]
synth = "build/$rev/synth/synth.v"
def = "build/$rev/final/feldspar_bf.def"
gds = "build/$rev/final/feldspar_bf.gds"
