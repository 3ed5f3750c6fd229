include = "signoff/henc.limits.toml"
design = "$eco/design.json"

# The respin's RTL is a copy of rtl/ with eco/tie.patch and eco/sticky.patch applied. make writes the copy and a
# design description that names it, and passes its own build folder with -D eco=.
[vars]
eco = "build/eco/respin"

[files]
synth = "build/respin/synth-respin/henc.v"
def = "build/respin/henc_respin.def"
gds = "build/respin/henc_respin.gds"

# The respin rewires spare cells of the filled base layout and reroutes the
# touched nets on M1 to M7. Cells, fill, ports, pins, outline and the clock
# tree stay as the base has them.
[frozen]
start = "build/route/henc_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "metal-only respin on the routed base: the tie and sticky-bit changes use spare cells and change only wires"

# BENCH REVISION SWITCH
# The testbench checks the base revision unless HENC_RESPIN is defined. eco/eco.mk adds that define
# (RESPIN_BENCH_DEFINES) to the bench entry of the design description above, with the base's runs unchanged.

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a step, two-flop sync_cell into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset pin, cleared asynchronously and released on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.first_stage", "u_fabric_reset_sync.second_stage"]
modes = ["func"]
reason = "fabric reset pin, cleared asynchronously and released on clk_fabric"

[[crossing]]
scheme = "synchroniser"
from = ["rst_fabric_n"]
to = ["u_core_reset_cross.first_stage"]
modes = ["func"]
reason = "the fabric reset pin reaches the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_fabric_reset_cross.first_stage"]
modes = ["func"]
reason = "the core reset pin reaches the fabric domain through a two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low"
