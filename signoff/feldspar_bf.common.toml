# Feldspar-BF sign-off settings shared by the released revisions and their ECOs

include = ["signoff/feldspar_bf.limits.toml", "signoff/feldspar_bf.shared.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
