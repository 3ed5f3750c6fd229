source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/$tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(PICTURE_DEF)

# PICTURE_VIEW is layout (the default), density, the placement density map
# on its own, or gate, a close-up of the clock gate PICTURE_GATE beside its
# macro's clock pin.
if {[info exists ::env(PICTURE_VIEW)]} {
  set picture_view $::env(PICTURE_VIEW)
} else {
  set picture_view layout
}

# Labels and the selection outline are drawn only by the GUI, so the picture
# is saved from a GUI that runs offscreen and closes after the script.
gui::show {
  # KEEP-OUT
  # The keep-out and its corridor hold a hard placement blockage and M1-M5
  # routing blockages, and nothing else below M6. Drawn, the routing
  # blockages filled the column in dark red, and the density map laid a blue
  # bar over its east part, the 10 um bin from 102.16 um that takes in the
  # edge of banks 10 and 11. Both boxes are drawn empty and outlined instead.
  foreach control {{Blockages/Routing} {Blockages/Placement} {Misc/Regions}} {
    gui::set_display_controls $control visible false
  }
  select -type Obstruction -filter Layer=M1
  set centres {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
      lappend centres [list [$box yMin] \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  foreach centre [lsort -integer -index 0 $centres] label {keep-out corridor} {
    add_label -position [lrange $centre 1 2] -anchor center -color yellow -size 11 $label
  }

  # MACRO LABELS
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set label [$inst getName]
    regsub {^u_hist\.g_bank\\?\[(\d+)\\?\]\..*} $label {bank \1} label
    regsub {^u_seq\.u_(cost|partner)_ram\..*} $label {\1} label
    regsub {^u_tree\.u_work(\d)\..*} $label {work \1} label
    regsub {^u_code\.u_bank(\d)\..*} $label {code \1} label
    regsub {^u_fifo\.u_rf_(hi|lo)\..*} $label {\1} label
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color white -size 11 $label
  }
  gui::set_display_controls {Misc/Instances/Names} visible false

  set east_margin 8
  set close_up {}
  if {$picture_view eq "gate"} {
    # CLOSE-UP OF A MACRO CLOCK GATE
    # A window of 30 x 20 um around the gate, with the cells and no wires but
    # the gate's clock input and output nets, in their own colours; the
    # output net ends at the macro's clock pin.
    foreach control {
      {Nets/Power} {Nets/Ground} {Nets/Signal} {Nets/Clock} {Nets/Reset}
      {Nets/Tie off} {Nets/Scan} {Layers/M6} {Layers/M7}
      {Instances/Physical/Fill cell} {Misc/Instances/Blockages}
    } {
      gui::set_display_controls $control visible false
    }
    set gate [[ord::get_db_block] findInst $::env(PICTURE_GATE)]
    if {$gate eq "NULL"} {
      error "no instance $::env(PICTURE_GATE) in the DEF"
    }
    select -type Inst -name $::env(PICTURE_GATE) -highlight 0
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "GCLK"} {
        set net [$iterm getNet]
        select -type Net -name [$net getName] -highlight 3
        foreach load [$net getITerms] {
          if {[$load getInst] ne $gate && [[$load getInst] getMaster] ne "NULL"
              && [[[$load getInst] getMaster] isBlock]} {
            set pin_box [$load getBBox]
            add_label -position [list [ord::dbu_to_microns [$pin_box xMin]] \
              [expr {[ord::dbu_to_microns [$pin_box yMin]] - 1.2}]] -anchor center \
              -color white -size 14 \
              "[string map {\\ {}} [[$load getInst] getName]] [[$load getMTerm] getName]"
          }
        }
      } elseif {$pin eq "CLK"} {
        select -type Net -name [[$iterm getNet] getName] -highlight 1
      }
    }
    set box [$gate getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x [expr {$y + 1.2}]] -anchor center -color white -size 14 \
      "[[$gate getMaster] getName]"
    set close_up [list [expr {$x - 15}] [expr {$y - 10}] [expr {$x + 15}] [expr {$y + 10}]]
  } elseif {$picture_view eq "density"} {
    # DENSITY MAP
    # Macros count as full bins. The 2 um bins start at the core's corner,
    # so the keep-out's edges fall inside bins and show a thin fringe.
    foreach control {{Layers/*} {Nets/*} {Instances/StdCells/*} {Instances/Physical/*}} {
      gui::set_display_controls $control visible false
    }
    gui::set_heatmap Placement GridX 2
    gui::set_heatmap Placement GridY 2
    gui::set_heatmap Placement Taps 1
    gui::set_heatmap Placement Filler 0
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    gui::set_display_controls {Heat Maps/Placement Density} visible true

    # The legend is drawn in the picture's north-east corner, so the
    # picture takes in more room east of the die to keep it off code 1.
    set east_margin 40
  } else {
    # LAYOUT
    # The supply mesh covers everything, and M6 and M7 are the only signal
    # layers over the keep-out, so they are left out.
    foreach control {
      {Nets/Power} {Nets/Ground} {Layers/M6} {Layers/M7}
      {Instances/Physical/Fill cell} {Misc/Instances/Blockages}
    } {
      gui::set_display_controls $control visible false
    }
    foreach {pattern group} {u_hist 0 u_seq 1 u_tree 2 u_code 3 u_fifo 4} {
      select -type Inst -name $pattern.*.u_macro -highlight $group
    }
  }

  # PICTURE
  # The margin takes in the pin markers outside the die.
  set die [[ord::get_db_block] getDieArea]
  set area [list -8 -8 \
    [expr {[ord::dbu_to_microns [$die xMax]] + $east_margin}] \
    [expr {[ord::dbu_to_microns [$die yMax]] + 8}]]
  if {$close_up ne {}} {
    set area $close_up
  }
  save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} false
