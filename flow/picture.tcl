source [file join [file dirname [info script]] henc.cfg]

read_lef $platform_dir/lef/$tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh covers everything, so it is left out of the picture. So
# are M6 and M7, the only signal layers over the keep-out, which then shows
# as the one empty box in the north half.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
