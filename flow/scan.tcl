proc scan_master_of {master} {
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge inverted drive vt]} {
    return {}
  }
  return [list [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] [expr {$inverted eq "N"}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SWAP
# Every flop with a scan twin is replaced. The reset synchronizers' flops
# have an asynchronous clear, which no ASAP7 scan flop has, so they stay.
proc swap_scan_flops {} {
  global scan_enable_port spare_vt
  set block [ord::get_db_block]
  set scan_enable [port_net $scan_enable_port]
  set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_$spare_vt]
  set swapped 0
  set inverted 0
  set kept {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [$master findMTerm D] eq "NULL"} {
      continue
    }
    set twin [scan_master_of $master]
    if {$twin eq {}} {
      lappend kept [$inst getName]
      continue
    }
    lassign $twin scan_master has_qn

    set name [$inst getName]
    set d [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set q [[$inst findITerm [expr {$has_qn ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm D] connect $d
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    if {$has_qn} {
      if {$q ne "NULL"} {
        [$flop findITerm QN] connect $q
      }
    } elseif {$q ne "NULL"} {
      # SDFH has QN alone, so a flop with Q gets an inverter behind it.
      set qn [odb::dbNet_create $block "scan_qn_$inverted"]
      [$flop findITerm QN] connect $qn
      set fix [odb::dbInst_create $block $inverter "scan_inv_$inverted"]
      [$fix findITerm A] connect $qn
      [$fix findITerm Y] connect $q
      incr inverted
    }
    incr swapped
  }

  puts "SCAN swapped $swapped flops, $inverted behind an inverter, kept [llength $kept] without a twin"
  foreach name $kept {
    set master [[$block findInst $name] getMaster]
    if {[$master findMTerm SETN] eq "NULL" && [$master findMTerm RESETN] eq "NULL"} {
      error "flop $name ([$master getName]) has no scan twin and no asynchronous pin"
    }
  }
}

# STITCH
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && [llength [$master getMTerms]] == 4}]
}

proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock is traced from its port through buffers and clock gates, which
# holds for new spare flops that timing has not seen yet.
proc clocked_by {port} {
  set reached {}
  set nets [list [port_net $port]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm GCLK] ne "NULL" && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "CLK" && [$inst findITerm D] ne "NULL"} {
        lappend reached $inst
      }
    }
  }
  return $reached
}

proc order_strip {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

proc stitch_scan_chains {chain_file} {
  global scan_chains fabric_chain fabric_clock core_clock
  set block [ord::get_db_block]
  set listing [open $chain_file w]

  set domain [dict create]
  foreach clock [list $core_clock $fabric_clock] {
    foreach inst [clocked_by $clock] {
      if {[dict exists $domain $inst]} {
        error "flop [$inst getName] is clocked by two clocks"
      }
      dict set domain $inst $clock
    }
  }

  set core_flops {}
  set fabric_flops {}
  set first_stages [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $domain $inst]} {
      error "scan flop [$inst getName] has no clock"
    }
    set clock [dict get $domain $inst]
    set source [source_flop [[$inst findITerm D] getNet]]
    if {$source ne {} && [dict exists $domain $source] && [dict get $domain $source] ne $clock} {
      dict set first_stages $inst 1
    }
    set entry [concat $inst [location_of $inst]]
    if {$clock eq $fabric_clock} {
      lappend fabric_flops $entry
    } else {
      lappend core_flops $entry
    }
  }

  # Core flops go into strips of equal count from west to east. Each chain
  # runs north in the west half of its strip and back south in the east
  # half, so that both ends lie near the scan pins on the south edge.
  set strips [expr {$scan_chains - 1}]
  set sorted [lsort -integer -index 1 $core_flops]
  set total [llength $sorted]
  set chains {}
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set end [expr {($strip + 1) * $total / $strips}]
    lappend chains [order_strip [lrange $sorted $start [expr {$end - 1}]]]
    set start $end
  }
  set chains [linsert $chains $fabric_chain [order_strip $fabric_flops]]

  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops {}
    foreach entry [lindex $chains $chain] {
      lappend flops [lindex $entry 0]
    }

    # A chain may not end on a synchronizer's first stage.
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [lindex $flops $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set last [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $last]]

    set previous [port_net "scan_in\[$chain\]"]
    move_scan_pin "scan_in\[$chain\]" [lindex $flops 0]
    move_scan_pin "scan_out\[$chain\]" [lindex $flops end]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL"} {
      remove_dead_drivers $old_net
    }
    puts "SCAN chain $chain: [llength $flops] flops"
    foreach flop $flops {
      puts $listing "$chain [$flop getName]"
    }
  }
  close $listing
}

# The pin goes to the south edge below the flop, on the nearest place that
# keeps three tracks from every other pin there.
proc move_scan_pin {port flop} {
  global pin_layer_south
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set pitch [[[ord::get_db_tech] findLayer $pin_layer_south] getPitch]
  set die_y [[$block getDieArea] yMin]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $port} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] <= $die_y} {
        lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  lassign [location_of $flop] x
  for {set step 0} {$step < 1000} {incr step} {
    set candidate [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 4 * $pitch}]
    set clear 1
    foreach other $taken {
      if {abs($other - $candidate) < 3 * $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  place_pin -pin_name $port -layer $pin_layer_south \
    -location [list [expr {double($candidate) / $dbu}] [expr {double($die_y) / $dbu}]] -force_to_die_boundary
}

# A scan output was tied low through a buffer. Once the port leaves that net,
# the buffer and tie cell that drove only it are removed.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set inst [[$net getFirstOutput] getInst]
    set input {}
    if {[is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
    } elseif {![regexp {^TIE} [[$inst getMaster] getName]]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input eq {}} {
      return
    }
    set net $input
  }
}
