include = ["signoff/oise_mxu_1200.limits.toml", "signoff/oise_mxu_common.toml"]
design = "designs/oise_mxu_1200.json"

[files]
synth = "build/oise_mxu/synth/synth.v"
def = "build/oise_mxu/final/final.def"
gds = "build/oise_mxu/final/final.gds"

# 1,200 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/oise_mxu_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/oise_mxu_shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# Logic power on the workload at TT, at most 10% above release 1.2's 32.15 mW at 938 ps, and the
# same energy per cycle at 833 ps
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 39.9
