include = "signoff/henc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/henc.v"
def = "build/route/henc_final.def"
gds = "build/route/henc_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/henc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/henc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]
