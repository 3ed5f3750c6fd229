# COMPACT OUTLINE
# The same block, RTL, macros, clocks, port budgets and pin edges as henc at 1.0 GHz, in a smaller outline for
# the chip's array of sixteen engines. Only the die-area goal differs.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_2048x39 = 2.0
macro_mw.fakeram7_256x32 = 0.5
macro_mw.fakeram7_64x28 = 0.5
macro_mw.fakeregfile_32x46 = 0.5

[timing]
max_delay_ns = 1.0

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# TOKEN PORT, WEST
[[timing.port]]
name = ["tok_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# OUTPUT STREAM, EAST
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# CLOCK, TEST AND RESET PINS
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_metablock_cycles"
max = 50000

# WORKLOAD POWER
# The sustained workload at SS, with the macro powers above added to each macro instance.
[[goal]]
figure = "power_mw"
max = 90

# OUTLINE
# Frozen cell area 9,470.1 um2 and macro area 19,091.9 um2 at 62% utilization and aspect 1.3 give a core of
# about 244.78 x 188.19 um; with 2.16 um for the pins on each side the die is about 249.10 x 192.51 um.
[[goal]]
figure = "die_area_um2"
min = 47400
max = 48000
