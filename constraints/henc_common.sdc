source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] henc_grade.sdc]

# SCAN PORT GROUPS
# Chain 15 holds the fabric domain alone, the other chains are on clk_core.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_inputs [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {out_valid out_data[*] out_last out_bytes[*] out_status}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have only typical views, so they take twice the derate of the standard cells.
foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_256x32 fakeram7_2048x39 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# RESETS
set reset_inputs [get_ports {rst_core_n rst_fabric_n}]
# Both resets are asynchronous. They clear the reset synchronizers at once and, through them, force tok_ready and
# out_valid low, so they get a bound of one core period instead of a clocked budget. The bound reaches tok_ready
# and out_valid only where the timer follows the flops' clear arcs, which the layout settings enable; without them
# it times only the recovery checks at the synchronizers and the other domain's sync_cell input.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# A reset pin has no hold relation to either clock.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
set core_to_fabric [get_pins {u_fifo.g_write_sync*.u_sync.first_stage*/D}]
set fabric_to_core [get_pins {u_fifo.g_read_sync*.u_sync.first_stage*/D}]
# The write pointer crosses in Gray code into two-flop synchronizers. One core period on each wire keeps the
# bits of a pointer within one sample of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_fabric
# The read pointer crosses back the same way, with the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $fabric_to_core
# The two clocks are asynchronous, so a synchronizer input has no hold relation to its launching clock.
set_false_path -hold -from [get_clocks clk_core] -to $core_to_fabric
# Same as above for the read pointer.
set_false_path -hold -from [get_clocks clk_fabric] -to $fabric_to_core
