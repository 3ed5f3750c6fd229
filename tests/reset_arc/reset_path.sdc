# The block's reset constraints (constraints/henc_common.sdc, section Resets) and the 450 ps output budget of
# tok_ready, on the four-cell copy of the path
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 400 -clock clk [get_ports ready]
set_output_delay 450 -clock clk [get_ports ready_out]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
