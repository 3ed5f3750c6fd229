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
# and joined to the nearest register leaf once the tree stands.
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
    if {$net ne "NULL" && [dict exists $clock_nets [$net getId]]} {
      lappend macro_pins [list $iterm [dict get $clock_nets [$net getId]]]
      $iterm disconnect
    }
  }
}
puts "CTS [llength $macro_pins] macro clock pins held back"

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
# keeps the registers' latency and leaves their leaf as it was.
set dbu [$block getDefUnits]
set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
set copies 0
foreach entry $macro_pins {
  lassign $entry iterm clock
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
  set levels [expr {[dict exists $macro_clock_levels $macro_name] ? [dict get $macro_clock_levels $macro_name] : 0}]
  for {set level 0} {$level < $levels} {incr level} {
    set upper [[[$leaf_driver findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL"} {
      error "the clock tree of $macro_name has fewer than $levels levels above its leaf"
    }
    set leaf_driver [$upper getInst]
  }
  set driver_master [$leaf_driver getMaster]
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $driver_master macro_clock_buffer_$copies]
  set net [odb::dbNet_create $block macro_clock_net_$copies]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set delays {}
  for {set level 0} {$level < -$levels} {incr level} {
    set delay [odb::dbInst_create $block $driver_master macro_clock_delay_${copies}_$level]
    set delayed [odb::dbNet_create $block macro_clock_delay_net_${copies}_$level]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    lappend delays $delay
    set net $delayed
  }
  $iterm connect $net

  set macro_box [[$iterm getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - $gap - [$driver_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }
  set buffer_x [expr {min(max($buffer_x, [$core xMin]), [$core xMax] - [$driver_master getWidth])}]
  set buffer_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$driver_master getHeight])}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  foreach delay $delays {
    $delay setLocation $buffer_x $buffer_y
    $delay setPlacementStatus PLACED
  }
  puts [format "CTS %s/%s on %s, a copy of %s (%s) from %s, %d levels" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [$leaf_driver getName] [$driver_master getName] [$feed getName] \
    $levels]
  incr copies
}
detailed_placement
puts "CTS $copies macro clock buffers"

# PORT BUDGETS AFTER THE TREE
# The SDC measures its port delays from the mean register arrival once the
# tree is built, so both modes are read again.
set ::clock_tree_built 1
load_modes
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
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
if {$macro_clock_levels ne {}} {
  set register_arrivals [lmap pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  foreach {macro levels} $macro_clock_levels {
    set arrival [get_property [get_pins $macro/clk] arrival_max_rise]
    puts [format "CTS %s clock at %.1f ps, %+.1f ps from the registers' mean, %d levels" $macro $arrival \
      [expr {$arrival - $register_mean}] $levels]
  }
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    puts [format "CTS %s %s worst slack %.1f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
  }
}
write_db $route_dir/henc_cts.odb
