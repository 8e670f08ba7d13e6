# Feldspar-BF sign-off configuration

include = "signoff/feldspar_bf.limits.toml"
name = "feldspar_bf-$rev"
design = "design.json"

[vars]
rev = "base"

[files]
synth = "build/$rev/synth/synth.v"
def = "build/$rev/final/feldspar_bf.def"
gds = "build/$rev/final/feldspar_bf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout"

# Reset release
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, released through reset_sync"
