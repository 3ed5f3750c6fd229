# SPEED GRADE 1.1 GHZ
# The base at a 909 ps core clock, built by make with GRADE=1100 in its own build folder.
include = ["signoff/henc_1100.limits.toml", "signoff/henc_common.toml"]
design = "design.json"

[files]
synth = "build/1100/synth/henc.v"
def = "build/1100/route/henc_final.def"
gds = "build/1100/route/henc_final.gds"

# MODES
# HENC_CORE_PERIOD is the speed grade's core period in ps, which constraints/henc_grade.sdc reads.
[[mode]]
name = "func"
sdc = ["constraints/henc_func.sdc"]
vars = { HENC_CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/henc_shift.sdc"]
vars = { HENC_CORE_PERIOD = "909" }

# WORKLOAD POWER
# The bench runs clk_core at 1.0 ns unless told, so the workload run gets the grade's period.
[power]
workload = "+test=workload +period_ns=0.909"
