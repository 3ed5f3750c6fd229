# PARTS SHARED BY EVERY LEVEL
# The macros, crossings and scan ports are the same for both speed grades and both revisions. Each level's
# configuration includes this file beside its limits.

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
