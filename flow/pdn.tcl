source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage floorplan
swap_scan_flops

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRIDS
# The macros' supply pins are M4 bars across their whole width. The core
# grid's M5 straps cross them, and the default grid only drops the vias.
# The FIFO register files are only 6 um wide, so the core pitch gives each
# of them two straps a net, and their drop was the largest on the die. They
# get M5 straps of their own at a finer pitch, joined to the core's M6.
define_pdn_grid -name fifo_files -voltage_domains CORE -macro -cells {fakeregfile_32x46} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
lassign $fifo_m5_strap width spacing pitch offset
add_pdn_stripe -grid fifo_files -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid fifo_files -layers {M4 M5}
add_pdn_connect -grid fifo_files -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage grid
