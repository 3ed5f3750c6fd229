source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTE_DIR)/henc_final.odb
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc report_worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {$paths eq ""} {
    error "no timed path $label"
  }
  global respin_slack faults
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "ROOM %s setup slack %.1f ps, from %s to %s" $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < $respin_slack} {
    lappend faults "$label has under $respin_slack ps"
  }
}

set faults {}

# PATHS THROUGH THE CHANGED LOGIC
set min_pins [get_pins -of_objects [get_cells {u_seq.u_min/*}]]
report_worst "running minimum" -through $min_pins
set status_register [get_cells {u_pack.fifo_data[32]*}]
report_worst "status bit 32, into" -to [get_pins -of_objects $status_register -filter "direction == input"]
report_worst "status bit 32, out of" -from $status_register
set limited_register [get_cells {u_pack.limited*}]
report_worst "limited, out of" -from $limited_register

# SPARE GROUPS
# A group counts for a change when it holds a free cell of every kind that
# the change needs.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
        set free 0
      }
    }
    if {$free} {
      dict lappend groups $group [list [[$inst getMaster] getName] {*}[centre_of $inst]]
    }
  }
}

proc nearest_group {label x y needs} {
  global groups
  set best {}
  dict for {group cells} $groups {
    set masters [lmap cell $cells {lindex $cell 0}]
    set enough 1
    foreach {pattern count} $needs {
      if {[llength [lsearch -all -glob $masters $pattern]] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    set distance [tcl::mathfunc::min {*}[lmap cell $cells {
      expr {abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y)}}]]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  if {$best eq {}} {
    error "no spare group holds $needs"
  }
  global respin_reach faults
  puts [format "ROOM %s: spare group %s at %.1f um" $label {*}$best]
  if {[lindex $best 1] > $respin_reach} {
    lappend faults "$label is over $respin_reach um from its spare group"
  }
}

set tie_cell [lindex [get_cells {u_seq.u_min/*}] 0]
foreach cell [get_cells {u_seq.u_min/*}] {
  if {[string match TIELO* [get_property [get_lib_cells -of_objects $cell] name]]} {
    set tie_cell $cell
  }
}
set tie_inst [$block findInst [get_full_name $tie_cell]]
nearest_group "tie rule, from [get_full_name $tie_cell]" {*}[centre_of $tie_inst] {TIEHI* 1}
set status_inst [$block findInst [get_full_name $status_register]]
nearest_group "status bit 32, from [get_full_name $status_register]" {*}[centre_of $status_inst] \
  {INV* 1 NAND2* 2}

if {$faults ne {}} {
  error "ROOM FAIL [join $faults {; }]"
}
puts "ROOM PASS"
