source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $top_module

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc macros_of {cell} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "no instance of $cell in the netlist"
  }
  return $found
}

proc size_of {cell} {
  set master [[ord::get_db] findMaster $cell]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# CORE SIZE
# The outline was frozen with the RTL. A netlist whose cells no longer fill it
# near the planned utilization stops here, before anything is placed.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set netlist_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows of %d sites), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $core_rows $core_sites [expr {100.0 * $netlist_utilization}]]
if {abs($netlist_utilization - $utilization) > $utilization_tolerance} {
  error [format "netlist fills %.2f%% of the frozen core, more than %.0f point off %.0f%%" \
    [expr {100.0 * $netlist_utilization}] [expr {100.0 * $utilization_tolerance}] [expr {100.0 * $utilization}]]
}

initialize_floorplan -site $site_name -rows $core_rows -sites $core_sites -core_space $die_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_height [expr {$core_y1 - $core_y0}]

# Macros are snapped up to the next M4 track, so those flush with the north
# edge start one pitch lower to stay inside the core.
set top_margin [um [[[ord::get_db_tech] findLayer M4] getPitch]]

# HISTOGRAM FIELD
# The height left over by the banks goes into the three gaps between them,
# which carry east-west wires across the columns on M2 and M4 as well as M6.
# An outline may give the three gaps, south to north, in bank_gaps, where a '*'
# takes an equal share of what the others leave.
lassign [size_of fakeram_256x64] bank_width bank_height
set bank_gap [expr {($core_height - 2 * $field_edge_gap - $top_margin - 4 * $bank_height) / 3.0}]
set row_y [list [expr {$core_y0 + $field_edge_gap}]]
if {[info exists bank_gaps]} {
  if {[llength $bank_gaps] != 3} {
    error "bank_gaps needs three gaps, not $bank_gaps"
  }
  set field_gaps [expr {$core_height - 2 * $field_edge_gap - $top_margin - 4 * $bank_height}]
  set given 0.0
  set shares 0
  foreach gap $bank_gaps {
    if {$gap eq "*"} {
      incr shares
    } else {
      set given [expr {$given + $gap}]
    }
  }
  set gaps [lmap gap $bank_gaps {expr {$gap eq "*" ? ($field_gaps - $given) / $shares : $gap}}]
  if {[tcl::mathfunc::min {*}$gaps] <= 0.0 || abs([tcl::mathop::+ {*}$gaps] - $field_gaps) > 1e-6} {
    error [format "bank_gaps %s do not fit the %.2f um that the banks leave" $bank_gaps $field_gaps]
  }
  foreach gap [lrange $gaps 0 2] {
    lappend row_y [expr {[lindex $row_y end] + $bank_height + $gap}]
  }
} else {
  set gaps [lrepeat 3 $bank_gap]
  for {set row 1} {$row < 4} {incr row} {
    lappend row_y [expr {$core_y0 + $field_edge_gap + $row * ($bank_height + $bank_gap)}]
  }
}
puts [format "FLOORPLAN bank rows at y %s um, gaps %s um" [join [lmap y $row_y {format %.2f $y}] ", "] \
  [join [lmap gap $gaps {format %.2f $gap}] ", "]]

set column_x [expr {$core_x0 + $ingress_width}]
set previous_orient {}
foreach {column orient} $hist_columns {
  if {$previous_orient eq "MY" && $orient eq "R0"} {
    set column_x [expr {$column_x + $lane_channel}]
  }
  if {$column eq $spine_before} {
    set spine_x0 $column_x
    set column_x [expr {$column_x + $spine_width}]
  }
  dict set column_left $column $column_x
  dict set column_orient $column $orient
  set column_x [expr {$column_x + $bank_width}]
  set previous_orient $orient
}
set field_east $column_x
set column_names [dict keys $column_left]

foreach inst [macros_of fakeram_256x64] {
  regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank
  set column [lindex $column_names [expr {$bank / 4}]]
  set y [lindex $row_y [expr {$bank % 4}]]
  place_macro -macro_name [$inst getName] -location [list [dict get $column_left $column] $y] \
    -orientation [dict get $column_orient $column]
}

# CODE TABLES
lassign [size_of fakeram7_2048x39] code_width code_height
set code0_x [expr {$field_east + $sequencer_width}]
foreach inst [macros_of fakeram7_2048x39] {
  regexp {u_bank(\d)} [$inst getName] -> bank
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] \
      -location [list $code0_x [expr {$core_y1 - $code_height - $top_margin}]] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$core_x1 - $code_width}] [expr {$core_y1 - $code_height - $top_margin}]] \
      -orientation R0
  }
}

# KEEP-OUT
# It fills the spine between columns B and C from the south edge of bank row
# keepout_row as placed on the track grid, so that banks flank it on the west
# and east and the tables under it meet its south edge.
lassign $keepout_size keepout_width keepout_height
if {abs($keepout_width - $spine_width) > 1e-6} {
  error "the spine ($spine_width um) must be as wide as the keep-out ($keepout_width um)"
}
set keepout_x0 $spine_x0
set keepout_y0 {}
foreach inst [macros_of fakeram_256x64] {
  regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank
  if {$bank % 4 == $keepout_row} {
    set keepout_y0 [um [lindex [$inst getLocation] 1]]
  }
}
set keepout_x1 [expr {$keepout_x0 + $keepout_width}]
set keepout_y1 [expr {$keepout_y0 + $keepout_height}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
puts [format "FLOORPLAN keep-out (%.2f, %.2f) to (%.2f, %.2f) um" {*}$keepout]

# TABLES
# The partner and cost tables stand side by side in the gap under bank row
# keepout_row, their tops on the keep-out's south edge, centred on the spine
# and reaching under the banks of B and C. Their pins face each other across
# table_pin_gap, where the running minimum sits.
lassign [size_of fakeram7_64x28] table_width table_height
set table_row [expr {2 * $table_width + $table_pin_gap}]
set table_x0 [expr {$spine_x0 + ($spine_width - $table_row) / 2.0}]
set table_y [expr {$keepout_y0 - $table_height}]
set table_gap_height [lindex $gaps [expr {$keepout_row - 1}]]

# The tables' own halo must clear the bank row below as placed. It may
# overlap the banks' halo, since neither faces the other with its pins.
foreach inst [macros_of fakeram_256x64] {
  regexp {g_bank\\?\[(\d+)} [$inst getName] -> bank
  if {$bank % 4 == $keepout_row - 1} {
    set below_top [um [[$inst getBBox] yMax]]
  }
}
if {$table_y - $macro_halo < $below_top} {
  error [format "the tables and their halo (%.2f um) do not fit above bank row %d, whose top is at %.3f um" \
    [expr {$table_height + $macro_halo}] [expr {$keepout_row - 1}] $below_top]
}
foreach inst [macros_of fakeram7_64x28] {
  if {[string match *u_partner_ram* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $table_x0 $table_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$table_x0 + $table_width + $table_pin_gap}] $table_y] -orientation R0
  }
}

# TREE
# The tree's work macros stand at the sequencer zone's east side, pins west,
# stacked and centred on the core's height.
lassign [size_of fakeram7_256x32] work_width work_height
set sequencer_east [expr {$code0_x - $macro_halo}]
set work_bottom [expr {$core_y0 + ($core_height - 2 * $work_height - $table_gap) / 2.0}]
foreach inst [macros_of fakeram7_256x32] {
  regexp {u_work(\d)} [$inst getName] -> work
  set y [expr {$work_bottom + $work * ($work_height + $table_gap)}]
  place_macro -macro_name [$inst getName] -location [list [expr {$sequencer_east - $work_width}] $y]
}

# OUTPUT FIFO
lassign [size_of fakeregfile_32x46] fifo_width fifo_height
set fifo_x [expr {$core_x1 - $fabric_strip - $fifo_width}]
foreach half {hi lo} {
  foreach inst [macros_of fakeregfile_32x46] {
    if {[string match *u_rf_$half* [$inst getName]]} {
      place_macro -macro_name [$inst getName] -location [list $fifo_x $core_y0]
    }
  }
  set fifo_x [expr {$fifo_x - $fifo_pin_channel - $fifo_width}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUT BLOCKAGES
# A corridor of the keep-out's width runs from it to the north edge of the
# die, clear on the same layers, so that the monitor's wires can leave the
# block there below M6.
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer -except_pg
}
set die_y1 [um [[$block getDieArea] yMax]]
set corridor [list $keepout_x0 $keepout_y1 $keepout_x1 $die_y1]
create_blockage -region $corridor
foreach layer $keepout_layers {
  create_obstruction -region $corridor -layer $layer -except_pg
}

# RUNNING MINIMUM
# The compare and select of the running minimum and the registers that close
# its loop stay between the tables' pins, under the keep-out, so the partner
# table's read loop stays short.
set minimum_box [list [expr {$table_x0 + $table_width + $macro_halo / 4.0}] \
  [expr {$keepout_y0 - $table_gap_height + $macro_halo / 4.0}] \
  [expr {$table_x0 + $table_width + $table_pin_gap - $macro_halo / 4.0}] $keepout_y0]
set region [odb::dbRegion_create $block running_minimum]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $minimum_box {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region running_minimum]
foreach inst [$block getInsts] {
  foreach pattern $minimum_cells {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      break
    }
  }
}
puts [format "FLOORPLAN running minimum: %d cells in (%.2f, %.2f) to (%.2f, %.2f) um" \
  [llength [$group getInsts]] {*}$minimum_box]

# Tap insertion ignores placement blockages, so the rows are cut at the
# keep-out's edges instead. Their ends then get end caps like any other. The
# rows north of it are cut too, which leaves the corridor free.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] <= $keepout_y0} {
    continue
  }
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set west_sites [expr {int(floor(($keepout_x0 * $dbu - $origin_x) / $spacing))}]
  set east_x [expr {$origin_x + int(ceil(($keepout_x1 * $dbu - $origin_x) / $spacing)) * $spacing}]
  set east_sites [expr {([$box xMax] - $east_x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $spacing
}

# CHANNEL BLOCKAGES
# Gaps between macros stacked in one column keep their rows, so the placer
# would fill them. Soft blockages leave them to the buffers and the wires.
set stacked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend stacked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
foreach lower $stacked {
  lassign $lower lx0 ly0 lx1 ly1
  set nearest {}
  foreach upper $stacked {
    lassign $upper ux0 uy0 ux1 uy1
    set gap [expr {$uy0 - $ly1}]
    if {$gap > 0 && $gap < $bank_height && $ux0 < $lx1 && $lx0 < $ux1} {
      if {$nearest eq {} || $uy0 < [lindex $nearest 1]} {
        set nearest $upper
      }
    }
  }
  if {$nearest ne {}} {
    lassign $nearest ux0 uy0 ux1 uy1
    create_blockage -soft -region [list [expr {max($lx0, $ux0)}] $ly1 [expr {min($lx1, $ux1)}] $uy0]
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set die [$block getDieArea]
set die_y0 [um [$die yMin]]
set die_y1 [um [$die yMax]]
set die_middle [expr {($die_y0 + $die_y1) / 2.0}]

set code1_bottom [expr {$core_y1 - $code_height - $macro_halo}]
set west_pins [get_ports {tok_* clk_core}]
set east_pins [get_ports {out_* clk_fabric}]
set south_pins [get_ports {rst_* scan_en test_mode}]

set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" \
  [expr {$die_middle - $token_pin_span / 2.0}] [expr {$die_middle + $token_pin_span / 2.0}]]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $corner_keepclear $code1_bottom]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Scan pins are fixed by hand, one pair for each strip of the chains by
# location and the fabric chain at the FIFO.
set strips [expr {$scan_chains - 1}]
set strip_width [expr {($core_x1 - $core_x0) / $strips}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $fabric_chain} {
    set x [expr {$core_x1 - $fabric_strip / 2.0}]
  } else {
    set x [expr {$core_x0 + ($chain + 0.5) * $strip_width}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_south -location [list [expr {$x - 0.5}] $die_y0] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_south -location [list [expr {$x + 0.5}] $die_y0] \
    -force_to_die_boundary
}

place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_south -corner_avoidance $corner_keepclear

save_stage floorplan
