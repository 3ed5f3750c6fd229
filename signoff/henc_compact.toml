# COMPACT OUTLINE
# The 1.0 GHz block in the compact outline, built by make with OUTLINE=compact in its own build folder.
include = ["signoff/henc_compact.limits.toml", "signoff/henc_common.toml"]
design = "design.json"

[files]
synth = "build/compact/synth/henc.v"
def = "build/compact/route/henc_final.def"
gds = "build/compact/route/henc_final.gds"

# MODES
# HENC_CORE_PERIOD is the speed grade's core period in ps, which constraints/henc_grade.sdc reads.
[[mode]]
name = "func"
sdc = ["constraints/henc_func.sdc"]
vars = { HENC_CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/henc_shift.sdc"]
vars = { HENC_CORE_PERIOD = "1000" }
