source [file join [file dirname [info script]] henc_grade.sdc]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period 1250 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# TEST PINS
# The chip ties scan_en low in functional mode, so the scan muxes and clock gate test pins stay out of timing.
set_case_analysis 0 [get_ports scan_en]
# The chip ties test_mode low in functional mode.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] henc_common.sdc]

# TOKEN PORT
set core_outside [at_mean_arrival clk_core]
set token_inputs [get_ports {tok_valid tok_data[*]}]
set_input_delay {*}$core_outside -max 400 $token_inputs
set_input_delay {*}$core_outside -min 0 $token_inputs
set_output_delay {*}$core_outside -max 450 [get_ports tok_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tok_ready]

# OUTPUT STREAM
set fabric_outside [at_mean_arrival clk_fabric]
set_input_delay {*}$fabric_outside -max 600 [get_ports out_ready]
set_input_delay {*}$fabric_outside -min 0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data[*] out_last out_bytes[*] out_status}]
set_output_delay {*}$fabric_outside -max 550 $stream_outputs
set_output_delay {*}$fabric_outside -min 0 $stream_outputs

# SCAN PORTS
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 625 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 625 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
