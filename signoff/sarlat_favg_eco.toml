include = ["signoff/sarlat_favg.limits.toml", "signoff/sarlat_favg_common.toml", "signoff/sarlat_favg_eco_frozen.toml"]
design = "build/sarlat_favg/eco/src/design.json"

[files]
synth = "build/sarlat_favg/eco/synth/sarlat_favg.v"
def = "build/sarlat_favg/eco/final/sarlat_favg.def"
gds = "build/sarlat_favg/eco/final/sarlat_favg.gds"

[[mode]]
name = "func"
sdc = ["constraints/sarlat_favg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sarlat_favg_test.sdc"]

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 500
