source [file join [file dirname [info script]] setup.tcl]

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/henc_cts.odb

# MODES AND CORNERS
foreach vt $vt_flavors {
  foreach group $lib_groups {
    set fast [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]] 0]
    read_liberty $fast
    lappend fast_libs $fast
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
set macro_libs [lmap cell $macro_cells {file join $platform_dir lib/NLDM/$cell.lib}]
set ::clock_tree_built 1
foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
  define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
  set ::env(SDC_FILE) $sdc
  load_constraints
}
set_mode func
set_wire_rc -clock -layer M5
set rc_rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rc_rules

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $route_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
set setup_margin 10
set hold_margin 10
set slew_margin 10
set_opt_config -keep_port_buffers 1
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $route_dir/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $route_dir/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
repair_routed_timing -extract_args [list -ext_model_file $rc_rules] -setup_margin 0 -hold_margin 10 \
  -design_args [list -case_ports -slew_margin $slew_margin] -route_args [list -output_drc $route_dir/route_drc.rpt]

write_db $route_dir/henc_route.odb

# REPORT
extract_parasitics -for_timing -ext_model_file $rc_rules
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    puts [format "ROUTE %s %s worst slack %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
  }
}
report_clock_skew
