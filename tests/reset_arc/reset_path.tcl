# Times the fall of ready_out behind rst_n on the four-cell copy at SS and writes its timing model, with the
# flops' clear arcs as RESET_ARCS (0 or 1) gives them.
set ::sta_preset_clear_arcs_enabled $::env(RESET_ARCS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach group {INVBUF SIMPLE SEQ} {
  read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]] 0]
}
read_verilog [file join [file dirname [info script]] reset_path.v]
link_design reset_path
read_sdc [file join [file dirname [info script]] reset_path.sdc]

set ends [find_timing_paths -fall_from [get_ports rst_n] -to [get_ports ready_out] -path_delay max]
if {[llength $ends] == 0} {
  puts "ARC none: no timed path from the fall of rst_n to ready_out"
} else {
  set end [lindex $ends 0]
  puts [format "ARC %.1f ps, slack %+.1f ps" [sta::time_sta_ui [$end data_arrival_time]] \
    [sta::time_sta_ui [$end slack]]]
  report_checks -fall_from [get_ports rst_n] -to [get_ports ready_out] -digits 1
}
write_timing_model -library_name reset_path_SS -cell_name reset_path $::env(RESET_ARC_MODEL)
