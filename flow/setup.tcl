source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
set place_dir $::env(PLACE_DIR)
file mkdir $place_dir

# LIBRARIES
read_lef $platform_dir/lef/$tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}

foreach vt $vt_flavors {
  foreach group $lib_groups {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach cell $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$cell.lib
}

# DESIGN
proc load_stage {stage} {
  global place_dir
  read_db $place_dir/henc_$stage.odb
}

proc save_stage {stage} {
  global place_dir
  write_db $place_dir/henc_$stage.odb
  write_def $place_dir/henc_$stage.def
}

# A constraint whose objects are missing is only a warning when read, and
# the run is stopped on it here.
proc load_constraints {} {
  global platform_dir m8_resistance m9_resistance dont_use_cells signal_layers clock_layers
  tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
  puts -nonewline $sdc_log
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $sdc_log]
  if {$unmatched > 0} {
    error "$unmatched constraints in $::env(SDC_FILE) match nothing"
  }
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
