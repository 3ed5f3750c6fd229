# Scan inputs are left open until the chains are stitched, so before that
# they are the only endpoints that may lack a path. An endpoint that only a
# set_max_delay from an unclocked pin bounds counts as untimed here, so each
# listed pin is looked up once more for a timed path.
proc check_endpoints {stitched} {
  tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_output_delay}
  set untimed [dict create]
  foreach line [split $setup_log \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {!$stitched && [string match */SI $name]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] < 0} {
      set object [get_ports $pattern]
    } else {
      set object [get_pins $pattern]
    }
    set paths [find_timing_paths -to $object -group_path_count 1]
    if {$paths ne {} && [get_property [lindex $paths 0] slack] < 1e20} {
      continue
    }
    dict set untimed $name 1
  }
  foreach name [lrange [dict keys $untimed] 0 19] {
    puts "UNTIMED $name"
  }
  if {[dict size $untimed] > 0} {
    error "[dict size $untimed] endpoints, outputs or clock pins are untimed"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set obstacles {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [list keep-out [$blockage getBBox]]
    }
  }
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
      puts "MACRO $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "MACRO $name leaves the core"
      incr faults
    }
    if {$x % $grid || $y % $grid} {
      puts "MACRO $name is off the manufacturing grid"
      incr faults
    }
    foreach obstacle $obstacles {
      lassign $obstacle other other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "MACRO $name overlaps $other"
        incr faults
      }
    }
    lappend obstacles [list $name $box]
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}
