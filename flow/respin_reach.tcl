source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ROUTE_DIR)/henc_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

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

set tie_inst {}
foreach inst [$block getInsts] {
  if {[string first u_seq.u_min/ [$inst getName]] == 0 && [string match TIELO* [[$inst getMaster] getName]]} {
    set tie_inst $inst
  }
}
if {$tie_inst eq {}} {
  error "no tie-low cell in u_seq.u_min"
}
nearest_group "tie rule, from [$tie_inst getName]" {*}[centre_of $tie_inst] {TIEHI* 1}
set status_inst [$block findInst [get_full_name [get_cells {u_pack.fifo_data[32]*}]]]
nearest_group "status bit 32, from [$status_inst getName]" {*}[centre_of $status_inst] {INV* 1 NAND2* 2}

if {$faults ne {}} {
  error "ROOM FAIL [join $faults {; }]"
}
puts "ROOM PASS spares"
