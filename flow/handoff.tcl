source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)

# LAYOUT
read_lef $platform_dir/lef/$tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# ABSTRACT
if {$view eq "abstract"} {
  # The keep-out and the corridor from it to the north edge are the hard placement blockages, one column of the
  # keep-out's width. The layers that they close carry routing obstructions of the keep-out's outline.
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$boxes eq ""} {
    error "no hard placement blockage marks the keep-out"
  }
  set boxes [lsort -integer -index 1 $boxes]
  set keepout_box [lindex $boxes 0]
  lassign $keepout_box x0 y0 x1 y1
  foreach box [lrange $boxes 1 end] {
    if {[lindex $box 0] != $x0 || [lindex $box 2] != $x1 || [lindex $box 1] != $y1} {
      error "hard placement blockage $box is not the keep-out's corridor"
    }
    set y1 [lindex $box 3]
  }
  set outline [list $x0 $y0 $x1 $y1]
  set open_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
      lappend open_layers [[$box getTechLayer] getName]
    }
  }
  if {[llength $open_layers] == 0} {
    error "no routing obstruction covers the keep-out"
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
      lappend open_layers [$layer getName]
    }
  }

  write_abstract_lef -bloat_occupied_layers $output.whole

  # Every layer in use is blocked over the whole die. The chip places its monitor in the keep-out, so the layers
  # that hold nothing of the block there get the die minus the keep-out instead.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMax] [$die yMax] {*}$outline] {expr {double($value) / $dbu}}] \
    width height x0 y0 x1 y1
  set around [list "0 0 $width $y0" "0 $y0 $x0 $y1" "$x1 $y0 $width $y1"]
  if {$y1 < $height} {
    lappend around "0 $y1 $width $height"
  }
  set file [open $output.whole]
  set text [read $file]
  close $file
  foreach layer $open_layers {
    set pattern "(\n *LAYER $layer ;\n)( *)RECT +0 0 \[0-9.\]+ \[0-9.\]+ ;\n"
    set rects [join [lmap rect $around {format "\\2RECT  %s ;" $rect}] "\n"]
    if {[regsub $pattern $text "\\1$rects\n" text] != 1} {
      error "the abstract has no single die-wide obstruction on $layer"
    }
  }
  set file [open $output w]
  puts -nonewline $file $text
  close $file
  file delete $output.whole
  puts "ABSTRACT [format {%.3f x %.3f} $width $height] um, keep-out $x0 $y0 $x1 $y1 open on [join $open_layers {, }]"
  exit
}

# TIMING LIBRARIES
# The kit holds two FF versions of one RVT library, and the older one is the one that the rest of the flow and
# the sign-off run read.
set corner $::env(HANDOFF_CORNER)
foreach vt $vt_flavors {
  foreach group $lib_groups {
    set versions [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
    read_liberty [lindex $versions 0]
  }
}
foreach cell $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$cell.lib
}

# PARASITICS
read_spef $::env(HANDOFF_SPEF)

# Spare cells and unused adder outputs drive no load and have no parasitics, so only loaded nets count.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation \n] {
  if {![regexp {^ +(\S+)$} $line -> driver]} continue
  set terminal [$block findITerm $driver]
  if {$terminal eq "NULL"} {
    set terminal [$block findBTerm $driver]
  }
  set net [$terminal getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr missing
  }
}
if {$missing > 0} {
  error "$missing loaded nets have no parasitics in $::env(HANDOFF_SPEF)"
}

# CONSTRAINTS
# Port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
tee -variable sdc_log -quiet [list read_sdc $::env(HANDOFF_SDC)]
puts -nonewline $sdc_log
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $sdc_log]
if {$unmatched > 0} {
  error "$unmatched constraints in $::env(HANDOFF_SDC) match nothing"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# RESET PINS TO THE HANDSHAKES
# tok_ready falls with rst_core_n and out_valid with rst_fabric_n, through a synchronizer flop's clear arc
# (enabled in the layout settings) and the reset logic. Each timing view reports the path at its corner, and a
# missing path stops the session.
if {$view eq "timing"} {
  if {!$::sta_preset_clear_arcs_enabled} {
    error "the flops' clear arcs are not enabled"
  }
  foreach {reset_pin handshake} {rst_core_n tok_ready rst_fabric_n out_valid} {
    set ends [find_timing_paths -fall_from [get_ports $reset_pin] -to [get_ports $handshake] -path_delay max]
    if {[llength $ends] != 1} {
      error "no timed path from the fall of $reset_pin to $handshake"
    }
    set end [lindex $ends 0]
    puts [format "RESET %s fall to %s at %s: %.1f ps, required %.1f ps, slack %+.1f ps" $reset_pin $handshake \
      $corner [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]] \
      [sta::time_sta_ui [$end slack]]]
    report_checks -fall_from [get_ports $reset_pin] -to [get_ports $handshake] -path_delay max -digits 1 \
      -fields {slew cap fanout}
  }
}

# OUTPUT
switch $view {
  timing {
    write_timing_model -library_name henc_$corner -cell_name henc $output
  }
  constraints {
    write_sdc -digits 4 $output
  }
  default {
    error "unknown view $view"
  }
}
puts "VIEW $view $corner [file tail $output]"
