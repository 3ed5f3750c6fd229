source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
set route_dir $::env(ROUTE_DIR)

# TYPICAL CORNER
read_lef $platform_dir/lef/$tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach vt $vt_flavors {
  foreach group $lib_groups {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach cell $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$cell.lib
}
# The clock tree stage's database on placement estimates, or a routed database
# with its extracted parasitics at TT
if {[info exists ::env(MACRO_CLOCK_SPEF)]} {
  read_db $::env(MACRO_CLOCK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(MACRO_CLOCK_SPEF)
} else {
  read_db $route_dir/henc_cts.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# MACRO CLOCK PINS
# Each pin's arrival against its target (the output of the leaf driver that it
# joined, one leaf stage earlier for each level), and its slew. A slew over the
# limit, or a gated pin too far from its target, stops the stage. The partner
# table's pin keeps the copy buffer of the earlier releases and is only
# reported.
set block [ord::get_db_block]
set over 0
set off_target 0
set pins 0
foreach line [split [string trim [read [open $route_dir/macro_clocks.tsv]]] \n] {
  lassign [split $line \t] pin_name leaf levels gate
  set pin [get_pins $pin_name]
  set out [get_property [get_pins $leaf/Y] arrival_max_rise]
  set in [get_property [get_pins $leaf/A] arrival_max_rise]
  set target [expr {$out - $levels * ($out - $in)}]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set driver [expr {$gate eq {} ? "no gate" : "$gate [[[$block findInst $gate] getMaster] getName]"}]
  puts [format "MACRO CLOCK %s at %.1f ps, target %.1f ps (%+.1f), slew %.1f ps at TT, %s" $pin_name $arrival $target \
    [expr {$arrival - $target}] $slew $driver]
  if {$slew > $macro_pin_slew_max} {
    incr over
  }
  if {$gate ne {} && abs($arrival - $target) > $macro_pin_error_max} {
    incr off_target
  }
  incr pins
}
if {$pins == 0} {
  error "no macro clock pins in $route_dir/macro_clocks.tsv"
}
if {$over > 0 || $off_target > 0} {
  error "$over macro clock pins over $macro_pin_slew_max ps of slew, $off_target gated pins more than\
    $macro_pin_error_max ps from their target at TT"
}
puts "MACRO CLOCK $pins pins, none over $macro_pin_slew_max ps of slew, no gated pin more than\
  $macro_pin_error_max ps from its target at TT"
