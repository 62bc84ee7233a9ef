# Sarlat-FAVG release 1.2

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

# Power on the sign-off workload at tt, the fixed SRAM allowance included
[[goal]]
figure = "power_mw"
max = 245
