source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

load_stage place
load_constraints

place_spares
stitch_scan_chains $place_dir/henc_chains.txt

# LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# CHECKS
check_endpoints 1
check_macros
check_supplies

# REPORT
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "PLACED %d cells, %.1f%% SLVT, utilization %.1f%% with taps and macros" \
  $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area / $core_area}]]

foreach clock [list $core_clock $fabric_clock] {
  set worst 0.0
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts [format "PLACED %s setup WNS %.1f ps, TNS %.1f ps at %s" $clock $worst $total $corner]
}

save_stage stitched
write_def $place_dir/henc_placed.def
write_db $place_dir/henc_placed.odb
write_verilog $place_dir/henc_placed.v
