source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set route_dir $::env(ROUTE_DIR)
file mkdir $route_dir
read_db $place_dir/henc_placed.odb

# MODES AND CORNERS
# Hold is repaired at SS and FF in both modes. The shift mode is loaded
# because the functional SDC holds scan_en at 0, which hides every scan path.
foreach vt $vt_flavors {
  foreach group $lib_groups {
    set fast [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]] 0]
    read_liberty $fast
    lappend fast_libs $fast
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
set macro_libs [lmap cell $macro_cells {file join $platform_dir lib/NLDM/$cell.lib}]
set mode_sdc [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

proc load_modes {} {
  global mode_sdc slow_libs fast_libs macro_libs
  dict for {mode sdc} $mode_sdc {
    set_mode $mode
    if {[sta::find_scene ${mode}_slow] eq "NULL"} {
      define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
      define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
    }
    set ::env(SDC_FILE) $sdc
    load_constraints
  }
  set_mode func
}

load_modes
# Clock nets run on M5 and above, so they are estimated with M5's values in
# place of the platform's 51 ohm/um average.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every switching port must meet a buffer first. Stitching leaves scan
# outputs on their last flop, and repairs drop port buffers that gain no
# time, so the missing ones are added and then kept.
set_opt_config -keep_port_buffers 1
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [list $core_clock $fabric_clock]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]])} {
    continue
  }
  # The port keeps its own net, so the written netlist still names it after the port. The logic moves to a new
  # net behind the buffer.
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$added]
  set inside [odb::dbNet_create $block port_buffer_${added}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inside
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
detailed_placement
puts "CTS $added ports buffered"

# SCAN ENABLE TREE
# The functional SDC holds scan_en by case analysis, and repairs leave such
# nets alone unless told. Sign-off still holds them to the slew limit, so
# every repair_design below includes them. Timing-driven placement buffers
# the enables by slack, into nets that span up to 220 um, and the router's
# own slew check does not see them under case analysis, so wires are also cut
# at 60 um here.
set slew_margin 10
set scan_wire_length 60
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin -max_wire_length $scan_wire_length
set tree_nets [list [port_net $scan_enable_port]]
set repeaters 0
set largest 0
while {$tree_nets ne {}} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      incr repeaters
      lappend tree_nets [[$inst findITerm Y] getNet]
    } else {
      incr loads
    }
  }
  set largest [expr {max($largest, $loads)}]
}
puts "CTS scan_en tree of $repeaters buffers, at most $largest loads on one net"

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which arrives well
# ahead of the registers. Their clock pins are taken off the clock nets here
# and joined to the nearest register leaf once the tree stands. Where a
# clock gate stands in front of a macro, its clock pin is held back instead.
set clock_nets [dict create]
foreach clock [list $core_clock $fabric_clock] {
  dict set clock_nets [[port_net $clock] getId] $clock
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set held $iterm
    set gate {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set held [$gate findITerm CLK]
      set net [$held getNet]
    }
    if {[dict exists $clock_nets [$net getId]]} {
      lappend macro_pins [list $iterm $held $gate [dict get $clock_nets [$net getId]]]
      $held disconnect
    } elseif {$gate ne {}} {
      error "the clock gate [$gate getName] of [$inst getName] is not on a clock port"
    }
  }
}
puts "CTS [llength $macro_pins] macro clock pins held back, [llength [lsearch -all -not -index 2 $macro_pins {}]] behind gates"

# CLOCK TREES
set max_skew 40
clock_tree_synthesis -max_skew $max_skew

# A leaf here is a net of the tree that feeds register clock pins without a
# clock gate in between, so a macro never lands behind a gate.
proc tree_leaves {clock} {
  set leaves {}
  set nets [list [port_net $clock]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set feeds_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm D] ne "NULL"} {
        set feeds_registers 1
      }
    }
    if {$feeds_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A macro clock pin hung straight on a register leaf loads that leaf with
# its own pin and a long wire, and the leaf's registers then miss the clock
# slew limit after routing. Each macro pin gets a copy of the nearest leaf's
# driver instead, fed from the same net and placed beside the pin, so it
# keeps the registers' latency and leaves their leaf as it was. A macro
# clock gate takes the copy's place, so the pin is balanced at the pin, not
# at the gate's input.
set dbu [$block getDefUnits]
set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
set gate_master [[ord::get_db] findMaster [lindex $macro_gate_cells 0]]
set copies 0
set macro_targets {}
foreach entry $macro_pins {
  lassign $entry iterm held gate clock
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach net [tree_leaves $clock] {
    lassign [location_of [[$net getFirstOutput] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no leaf of $clock for [[$iterm getInst] getName]"
  }

  set leaf_driver [[$best getFirstOutput] getInst]
  set macro_name [[$iterm getInst] getName]
  set pin_name $macro_name/[[$iterm getMTerm] getName]
  set levels [expr {[dict exists $macro_clock_levels $macro_name] ? [dict get $macro_clock_levels $macro_name] : 0}]
  lappend macro_targets [list $pin_name [$leaf_driver getName] $levels [expr {$gate eq {} ? {} : [$gate getName]}] \
    $clock]
  for {set level 0} {$level < $levels} {incr level} {
    set upper [[[$leaf_driver findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL"} {
      error "the clock tree of $macro_name has fewer than $levels levels above its leaf"
    }
    set leaf_driver [$upper getInst]
  }
  set driver_master [$leaf_driver getMaster]
  set net [[$leaf_driver findITerm A] getNet]
  set placed {}
  if {$gate eq {}} {
    set buffer [odb::dbInst_create $block $driver_master macro_clock_buffer_$copies]
    set copy [odb::dbNet_create $block macro_clock_net_$copies]
    $copy setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $copy
    set net $copy
    lappend placed $buffer
  }
  for {set level 0} {$level < -$levels} {incr level} {
    set delay [odb::dbInst_create $block $driver_master macro_clock_delay_${copies}_$level]
    set delayed [odb::dbNet_create $block macro_clock_delay_net_${copies}_$level]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    lappend placed $delay
    set net $delayed
  }
  if {$gate eq {}} {
    $iterm connect $net
  } else {
    $gate swapMaster $gate_master
    $held connect $net
    set placed [linsert $placed 0 $gate]
  }

  set macro_box [[$iterm getInst] getBBox]
  set width [[[lindex $placed 0] getMaster] getWidth]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set place_x [expr {[$macro_box xMin] - $gap - $width}]
  } else {
    set place_x [expr {[$macro_box xMax] + $gap}]
  }
  set place_x [expr {min(max($place_x, [$core xMin]), [$core xMax] - $width)}]
  set place_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$driver_master getHeight])}]
  foreach inst $placed {
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
  }
  puts [format "CTS %s on %s from %s, beside %s (%s), %d levels" $pin_name \
    [expr {$gate eq {} ? "a copy of the driver" : "gate [$gate getName]"}] [[[$leaf_driver findITerm A] getNet] getName] \
    [$leaf_driver getName] [$driver_master getName] $levels]
  incr copies
}
detailed_placement
puts "CTS $copies macro clock pins joined to the register tree"

# PORT BUDGETS AFTER THE TREE
# The SDC measures its port delays from the mean register arrival once the
# tree is built, so both modes are read again.
set ::clock_tree_built 1
load_modes
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# MACRO CLOCK GATES
# A gate drives its macro's pin alone. Each takes the size whose arrival at
# the pin comes nearest the pin's target: the arrival at the output of the
# leaf driver that it joined, one leaf stage earlier for each level.
proc macro_pin_target {leaf levels} {
  set out [get_property [get_pins $leaf/Y] arrival_max_rise]
  set in [get_property [get_pins $leaf/A] arrival_max_rise]
  expr {$out - $levels * ($out - $in)}
}

set macro_clock_file [open $route_dir/macro_clocks.tsv w]
foreach target $macro_targets {
  lassign $target pin_name leaf levels gate
  puts $macro_clock_file [join $target \t]
  if {$gate eq {}} {
    continue
  }
  set inst [$block findInst $gate]
  set goal [macro_pin_target $leaf $levels]
  set best {}
  set best_error inf
  foreach cell $macro_gate_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set error [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $goal)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
}
close $macro_clock_file
repair_clock_tree -max_skew $max_skew

# TIMING REPAIR
# The margins cover what routing and extraction usually take from the
# placement estimate.
set setup_margin 20
set hold_margin 10
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_clock_skew
# Each macro pin against its target and against its clock's mean register arrival, which the earlier releases
# recorded
set register_mean [dict create]
foreach clock [list $core_clock $fabric_clock] {
  set arrivals [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  dict set register_mean $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
foreach target $macro_targets {
  lassign $target pin_name leaf levels gate clock
  set pin [get_pins $pin_name]
  set arrival [get_property $pin arrival_max_rise]
  set goal [macro_pin_target $leaf $levels]
  puts [format "CTS macro clock %s at %.1f ps, target %.1f ps (%+.1f), %+.1f ps from the registers' mean, slew %.1f ps, %s" \
    $pin_name $arrival $goal [expr {$arrival - $goal}] [expr {$arrival - [dict get $register_mean $clock]}] \
    [get_property $pin slew_max_rise] \
    [expr {$gate eq {} ? "no gate" : "$gate [[[$block findInst $gate] getMaster] getName]"}]]
}

# Hold on the macros' inputs and setup on the gates' enables, before routing
set worst_hold {inf {}}
set worst_enable {inf {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slack [get_property [get_pins $name] slack_min]
      if {[string is double -strict $slack] && $slack < [lindex $worst_hold 0]} {
        set worst_hold [list $slack $name]
      }
    }
  }
}
foreach target $macro_targets {
  set gate [lindex $target 3]
  if {$gate ne {}} {
    set slack [get_property [get_pins $gate/ENA] slack_max]
    if {[string is double -strict $slack] && $slack < [lindex $worst_enable 0]} {
      set worst_enable [list $slack $gate/ENA]
    }
  }
}
puts [format "CTS macro inputs worst hold slack %.1f ps at %s" {*}$worst_hold]
puts [format "CTS macro clock gate enables worst setup slack %.1f ps at %s" {*}$worst_enable]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    puts [format "CTS %s %s worst slack %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
  }
}
write_db $route_dir/henc_cts.odb
