source [file join [file dirname [info script]] setup.tcl]

set eco_from $::env(ECO_FROM)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Nets whose pins change during the edits, for rerouting
set ::eco_nets {}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# INSTANCE RECORD
proc instance_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# Returns the number of instances that were added, removed, moved,
# resized or turned since the record was taken.
proc instance_changes {record label} {
  set changes 0
  set seen 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $record $name]} {
      puts "$label added $name $now"
      incr changes
      continue
    }
    incr seen
    set before [dict get $record $name]
    if {$now ne $before} {
      puts "$label changed $name from {$before} to {$now}"
      incr changes
    }
  }
  set removed [expr {[dict size $record] - $seen}]
  if {$removed > 0} {
    puts "$label $removed instances removed"
  }
  return [expr {$changes + $removed}]
}

# LOOK-UPS
# Synthesis appends the register's kind to its name (fifo_data[32]$_DFF_P_),
# so a register is found by its RTL name and that suffix. The database keeps
# the brackets of a bus bit escaped.
proc register_cell {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A scan register has only QN. Where an inverter on an output already gives
# the other polarity, that net is offered as well. Returns a dict of polarity
# (true or inverted) to net.
proc register_outputs {inst} {
  set outputs [dict create]
  foreach {pin polarity other} {Q true inverted QN inverted true} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set outputs $polarity [$iterm getNet]
    foreach load [loads_of [$iterm getNet]] {
      set cell [$load getInst]
      if {![dict exists $outputs $other] && [string match INV* [[$cell getMaster] getName]]} {
        dict set outputs $other [[output_iterm $cell] getNet]
      }
    }
  }
  if {[dict size $outputs] == 0} {
    error "[$inst getName] drives nothing"
  }
  return $outputs
}

# SPARE CELLS
# A spare is free while every input sits on its group's tie net and its
# output drives nothing. The tie cell that drives that net is never free.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc spare_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  if {[dict size $groups] == 0} {
    error "no spare groups in the design"
  }
  return $groups
}

# Free spares of the given cells (such as {INVx1 OAI22x1}) from the group
# nearest to the instance that has all of them.
proc nearest_spares {near cells} {
  lassign [centre_of $near] x y
  set ranked {}
  dict for {group members} [spare_groups] {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre_of $inst] cx cy
      incr sum_x $cx
      incr sum_y $cy
    }
    set count [llength $members]
    set distance [expr {hypot($sum_x / $count - $x, $sum_y / $count - $y)}]
    lappend ranked [list $distance $group $members]
  }
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry distance group members
    set free [lmap inst $members {if {[spare_is_free $inst]} {set inst} else continue}]
    set picked {}
    foreach cell $cells {
      set index [lsearch -glob [lmap inst $free {[$inst getMaster] getName}] ${cell}_*]
      if {$index < 0} {
        break
      }
      lappend picked [lindex $free $index]
      set free [lreplace $free $index $index]
    }
    if {[llength $picked] == [llength $cells]} {
      set dbu [[ord::get_db_block] getDefUnits]
      puts [format "spares from %s, %.1f um from %s" $group [expr {$distance / $dbu}] [$near getName]]
      return $picked
    }
  }
  error "no spare group has $cells free"
}

# EDITS
# Spare cells and their tie nets are dont_touch, which refuses any change
# of pins, so the mark is lifted for the edit and set again after it.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    lappend ::eco_nets $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    lappend ::eco_nets $net
  }
  $inst setDoNotTouch $held
}

proc spare_output_net {spare} {
  set iterm [output_iterm $spare]
  set net [odb::dbNet_create [ord::get_db_block] "[$spare getName]_[[$iterm getMTerm] getName]"]
  reconnect $spare [[$iterm getMTerm] getName] $net
  return $net
}

proc check_spare_inputs {spares} {
  foreach spare $spares {
    foreach iterm [$spare getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [string match spare_*_tie [$net getName]])} {
        error "[$spare getName] pin [[$iterm getMTerm] getName] is left on its tie"
      }
    }
  }
}

# ROUTING
# The router can stop on a pin that it cannot reach (DRT-1231), often on a
# net that was not edited but whose wires block the way. The nets that the
# message names lose their wires too, and the route is run again.
proc route_edits {drc_report} {
  set block [ord::get_db_block]
  set nets [lsort -unique $::eco_nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set route_log ""
    set failed [catch {tee -variable route_log -quiet [list detailed_route -output_drc $drc_report -verbose 1]} message]
    puts $route_log
    if {!$failed} {
      return $nets
    }
    set blocked {}
    foreach line [split "$route_log\n$message" \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $word]
          set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net ne "NULL"} {
          lappend blocked $net
        }
      }
    }
    if {$blocked eq {}} {
      error "detailed route failed: $message"
    }
    puts "router stopped on [llength $blocked] pins without access, their nets are routed again"
    global_route -start_incremental
    foreach net [lsort -unique $blocked] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend nets $net
    }
    global_route -end_incremental
  }
  error "detailed route still stops on pins without access after three attempts"
}

# CHECKS AND OUTPUTS
proc router_violations {drc_report} {
  detailed_route -check_only -output_drc $drc_report -verbose 0
  set violations 0
  set report [open $drc_report]
  while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
  return $violations
}

proc finish_stage {label stem record spares drc_report} {
  global eco_dir
  set violations [router_violations $drc_report]
  set faults [check_wiring]
  set changes [instance_changes $record $label]
  puts "$label [llength $spares] spare cells used: [lmap spare $spares {$spare getName}]"
  puts "$label $violations router violations, $faults wiring faults, $changes instances changed"
  if {[llength $spares] > 30} {
    error "the change takes [llength $spares] spare cells, more than 30"
  }
  if {$violations > 0 || $faults > 0 || $changes > 0} {
    error "the $label change is not clean"
  }

  write_db $eco_dir/$stem.odb
  write_def $eco_dir/$stem.def
  write_verilog -remove_cells [get_lib_cells FILLER*] $eco_dir/$stem.v
}

# DESIGN
read_db $eco_from
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set eco_record [instance_record]
