source [file join [file dirname [info script]] setup.tcl]

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/henc_route.odb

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

# PARASITICS
# With ECO_SPEF_DIR the misses are judged on the sign-off run's own
# extraction (one SPEF for each corner), else on ours.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  foreach {scene corner} {func_slow SS func_fast FF shift_slow SS shift_fast FF} {
    read_spef -corner $scene [lindex [glob $spef_dir/*$corner*.spef] 0]
  }
} else {
  extract_parasitics -for_timing -ext_model_file $rc_rules
}

proc failing_ends {side} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

proc report_misses {label} {
  set setup [failing_ends max]
  set hold [failing_ends min]
  tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set limit_misses [regexp -all -line {\(VIOLATED\)} $limits]
  puts "ECO $label: [llength $setup] setup ends, [llength $hold] hold ends, $limit_misses limit misses"
  return [expr {[llength $setup] + [llength $hold] + $limit_misses}]
}

# SCAN ENABLE TREE
# Under case analysis the timer gives the drivers of the scan enable's tree
# no slew, so the route stage's repairs can leave a weak driver there, which
# sign-off finds because it checks the slew of every net. The tree is
# repaired here with scan_en free in both modes, then held again.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
set_mode func
tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -violators}
set scan_misses [regexp -all -line {\(VIOLATED\)} $limits]
puts "ECO scan_en free: $scan_misses limit misses"
if {$scan_misses > 0} {
  global_route -start_incremental
  repair_design -slew_margin 10
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $route_dir/eco_drc.rpt -verbose 1
  extract_parasitics -for_timing -ext_model_file $rc_rules
  tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -violators}
  puts "ECO scan_en free after repair: [regexp -all -line {\(VIOLATED\)} $limits] limit misses"
}
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports $scan_enable_port]
}
set_mode func

if {[report_misses before] == 0} {
  puts "ECO nothing to repair"
  write_db $route_dir/henc_eco.odb
  exit
}

# REPAIR ROUNDS
# Each round repairs on extracted wires, routes the touched nets again and
# keeps the round only if it gained.
set_opt_config -keep_port_buffers 1
repair_routed_timing -extract_args [list -ext_model_file $rc_rules] -rounds 4 -more_rounds \
  -setup_margin 5 -hold_margin 5 -design_args [list -case_ports -slew_margin 10] \
  -route_args [list -output_drc $route_dir/eco_drc.rpt]
extract_parasitics -for_timing -ext_model_file $rc_rules

# LAST HOLD ENDS
# Hold repair can leave a few ends in every round. Each of them gets one
# buffer right at its pin, which only ports cannot take.
set hold [failing_ends min]
if {[llength $hold] > 0} {
  global_route -start_incremental
  set index 0
  foreach end $hold {
    lassign $end pin slack
    if {[llength [get_pins -quiet $pin]] == 0} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $route_dir/eco_drc.rpt -verbose 1
  extract_parasitics -for_timing -ext_model_file $rc_rules
  puts "ECO $index hold buffers at single pins"
}

check_placement
set faults [check_wiring]
write_db $route_dir/henc_eco.odb

# REPORT
report_misses after
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    puts [format "ECO %s %s worst slack %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
  }
}
if {$faults > 0} {
  error "$faults wiring faults after the ECO"
}
