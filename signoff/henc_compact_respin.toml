# COMPACT OUTLINE, RESPIN
# The respin on the routed base of the compact outline, built by make with OUTLINE=compact in its own build folder.
include = ["signoff/henc_compact.limits.toml", "signoff/henc_common.toml"]
design = "$eco/design.json"

# The respin's RTL is a copy of rtl/ with eco/tie.patch and eco/sticky.patch applied. make writes the copy and a
# design description that names it, and passes its own build folder with -D eco=.
[vars]
eco = "build/compact/eco/respin"

[files]
synth = "build/compact/respin/synth-respin/henc.v"
def = "build/compact/respin/henc_respin.def"
gds = "build/compact/respin/henc_respin.gds"

# The respin rewires spare cells of the filled base layout and reroutes the
# touched nets on M1 to M7. Cells, fill, ports, pins, outline and the clock
# tree stay as the base has them.
[frozen]
start = "build/compact/route/henc_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "metal-only respin on the routed base: the tie and sticky-bit changes use spare cells and change only wires"

# BENCH REVISION SWITCH
# The testbench checks the base revision unless HENC_RESPIN is defined. eco/eco.mk adds that define
# (RESPIN_BENCH_DEFINES) to the bench entry of the design description above, with the base's runs unchanged.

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
