source [file join [file dirname [info script]] setup.tcl]

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/henc_$::env(FINISH_FROM).odb

# FILL
# Decaps are left out because they carry M1 that can sit too close to wires
# routed before them. Each gap takes fillers of its neighbours' threshold
# implant, so all three flavours are offered.
set fillers {}
foreach vt $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# CHECKS
set drc_report $route_dir/final_drc.rpt
detailed_route -check_only -output_drc $drc_report -verbose 0
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
set faults [check_wiring]

set block [ord::get_db_block]
set filler_count 0
set tap_count 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    FILLER* {incr filler_count}
    TAPCELL* {incr tap_count}
  }
}
puts "FINISH $filler_count fillers, $tap_count taps, $violations router violations, $faults wiring faults"

# OUTPUTS
write_db $route_dir/henc_final.odb
write_def $route_dir/henc_final.def
write_verilog -remove_cells [get_lib_cells FILLER*] $route_dir/henc_final.v

if {$violations > 0 || $faults > 0} {
  error "the routed design is not clean, see $drc_report"
}
