include = ["signoff/sarlat_favg.limits.toml", "signoff/sarlat_favg_common.toml"]
design = "design.json"

[files]
synth = "build/sarlat_favg/synth/sarlat_favg.v"
def = "build/sarlat_favg/final/sarlat_favg.def"
gds = "build/sarlat_favg/final/sarlat_favg.gds"

[[mode]]
name = "func"
sdc = ["constraints/sarlat_favg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sarlat_favg_shift.sdc"]
