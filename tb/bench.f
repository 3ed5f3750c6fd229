--timescale 1ns/1ps
+incdir+tb
model/henc_model_pkg.sv
tb/henc_tb_pkg.sv
rtl/henc.sv
rtl/tok_ingress.sv
rtl/hist_array.sv
rtl/hist_count.sv
rtl/cost_lane.sv
rtl/log2_unit.sv
rtl/cluster_seq.sv
rtl/min_select.sv
rtl/tree_build.sv
rtl/code_table.sv
rtl/bit_pack.sv
rtl/out_fifo.sv
rtl/hist_ram.sv
rtl/table_ram.sv
rtl/work_ram.sv
rtl/code_ram.sv
rtl/fifo_rf.sv
rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_bypass.sv
rtl/reset_sync.sv
sim/macros/fakeram_256x64.v
sim/macros/fakeram7_64x28.v
sim/macros/fakeram7_256x32.v
sim/macros/fakeram7_2048x39.v
sim/macros/fakeregfile_32x46.v
sim/cells/AND2x2_ASAP7_75t_R.v
sim/cells/AO21x1_ASAP7_75t_R.v
sim/cells/ICGx1_ASAP7_75t_R.v
sim/cells/INVx1_ASAP7_75t_R.v
tb/port_check.sv
tb/henc_tb.sv
