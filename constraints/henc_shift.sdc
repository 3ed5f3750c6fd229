# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# TEST PINS
# The tester holds scan_en high for the whole shift, so only the scan paths of the flops are timed.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high in shift, which hands the resets to the pins.
set_case_analysis 1 [get_ports test_mode]
# Both reset pins stay released while the chains shift, so no reset path is timed in this mode.
set_case_analysis 1 [get_ports {rst_core_n rst_fabric_n}]

source [file join [file dirname [info script]] henc_common.sdc]

# PORTS
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]
set core_inputs [concat [get_ports {tok_valid tok_data[*]}] $core_scan_inputs]
set core_outputs [concat [get_ports tok_ready] $core_scan_outputs]
set fabric_inputs [concat [get_ports out_ready] $fabric_scan_inputs]
set fabric_outputs [concat [get_ports {out_valid out_data[*] out_last out_bytes[*] out_status}] $fabric_scan_outputs]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
