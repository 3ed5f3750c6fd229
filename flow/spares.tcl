proc blocked_boxes {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo [expr {round($macro_halo * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc is_free {x y boxes core} {
  lassign $core x0 y0 x1 y1
  if {$x < $x0 || $y < $y0 || $x > $x1 || $y > $y1} {
    return 0
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 0
    }
  }
  return 1
}

# A grid point that falls on a macro or the keep-out moves to the nearest
# free place, searched on rings of growing radius.
proc free_place {x y boxes core step} {
  for {set radius 0} {$radius < 100 * $step} {incr radius $step} {
    set count [expr {max(1, 8 * $radius / $step)}]
    for {set index 0} {$index < $count} {incr index} {
      set angle [expr {6.283185 * $index / $count}]
      set px [expr {round($x + $radius * cos($angle))}]
      set py [expr {round($y + $radius * sin($angle))}]
      if {[is_free $px $py $boxes $core]} {
        return [list $px $py]
      }
    }
  }
  error "no free place near ($x, $y) for a spare group"
}

proc centre_of {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] == 0} {
    error "spare anchor $pattern matches no cell"
  }
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign [location_of [sta::sta_to_db_inst $cell]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc build_spare_group {index x y} {
  global spare_group spare_vt core_clock scan_enable_port
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set clock [port_net $core_clock]
  set scan_enable [port_net $scan_enable_port]
  set dbu [$block getDefUnits]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
  set slot 0

  foreach {cell count} $spare_group {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      error "no spare cell ${cell}_ASAP7_75t_$spare_vt"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock}
          SE {$iterm connect $scan_enable}
          SI {}
          default {$iterm connect $tie_net}
        }
      }
      if {[string match TIELO* $cell] && $copy == 0} {
        [$inst findITerm L] connect $tie_net
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      $inst setLocation [expr {$x + ($slot % 4) * $dbu}] [expr {$y + ($slot / 4) * $row_height}]
      $inst setPlacementStatus PLACED
      incr slot
    }
  }
  $tie_net setDoNotTouch 1
}

# SPARE GROUPS
proc place_spares {} {
  global spare_share spare_growth spare_reach spare_group spare_anchors
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  lassign $core x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]

  set logic 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr logic
    }
  }
  set group_size 0
  foreach {cell count} $spare_group {
    incr group_size $count
  }
  set spares_needed [expr {ceil($spare_share * $spare_growth * $logic / (1.0 - $spare_share))}]
  set groups_needed [expr {int(ceil($spares_needed / $group_size)) - [llength $spare_anchors]}]

  # The grid has enough points for the groups, and cells no larger than a
  # square whose half diagonal is the reach.
  set reach [expr {$spare_reach * $dbu}]
  set widest [expr {$reach * sqrt(2.0)}]
  set pitch [expr {sqrt(double($width) * $height / $groups_needed)}]
  set columns [expr {max(int(ceil($width / $widest)), round($width / $pitch))}]
  set rows [expr {max(int(ceil($height / $widest)), int(ceil(double($groups_needed) / $columns)))}]

  set boxes [blocked_boxes]
  set centres {}
  foreach pattern $spare_anchors {
    lassign [centre_of $pattern] x y
    lappend centres [free_place $x $y $boxes $core $dbu]
  }
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * $width / $columns)}]
      set y [expr {round($y0 + ($row + 0.5) * $height / $rows)}]
      lappend centres [free_place $x $y $boxes $core $dbu]
    }
  }

  # Moved groups can leave a corner beyond the reach, so every cell is
  # checked and one that is left out gets a group of its own. The limit keeps
  # a tenth of the reach for the spread of a legalized group.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    lassign [location_of $inst] x y
    set nearest inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > 0.9 * $reach} {
      lappend centres [list $x $y]
    }
  }

  set index 0
  foreach centre $centres {
    build_spare_group $index {*}$centre
    incr index
  }
  global_connect
  puts [format "SPARES %d groups of %d cells on a %d x %d grid, %d cells for %d logic instances" \
    $index $group_size $columns $rows [expr {$index * $group_size}] $logic]
}
