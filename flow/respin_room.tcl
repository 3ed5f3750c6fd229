source [file join [file dirname [info script]] setup.tcl]

# The tie stage's database, timed with the sign-off run's SS parasitics of the base at the grade's period. The
# tie net is a constant, so the base's extraction covers every timed net of the changed paths.
read_db $::env(ROOM_DB)
set ::clock_tree_built 1
load_constraints
read_spef $::env(ROOM_SPEF)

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
set minimum_registers [get_pins -of_objects [get_cells {u_seq.minimum_*}] -filter "direction == input"]
report_worst "running minimum" -through $min_pins -to $minimum_registers

# The tie gate is the cell of min_select whose input the tie stage hung on a spare tie-high cell.
set tie_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first u_seq.u_min/ [$inst getName]] != 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"
        && [string match spare_*tiehi* [[[$net getFirstOutput] getInst] getName]]} {
      lappend tie_gates [$inst getName]
    }
  }
}
set tie_gates [lsort -unique $tie_gates]
if {[llength $tie_gates] != 1} {
  error "expected one gate of u_seq.u_min on a spare tie-high cell, found [llength $tie_gates]"
}
report_worst "tie gate [lindex $tie_gates 0]" -through [get_pins -of_objects [get_cells [lindex $tie_gates 0]] \
  -filter "direction == output"]
set status_register [get_cells {u_pack.fifo_data[32]*}]
report_worst "status bit 32, into" -to [get_pins -of_objects $status_register -filter "direction == input"]
report_worst "status bit 32, out of" -from $status_register
set limited_register [get_cells {u_pack.limited*}]
report_worst "limited, out of" -from $limited_register

if {$faults ne {}} {
  error "ROOM FAIL [join $faults {; }]"
}
puts "ROOM PASS timing"
