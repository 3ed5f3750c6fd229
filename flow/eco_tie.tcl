source [file join [file dirname [info script]] eco_spares.tcl]

# TIE RULE GATE
# later_wins is a constant in the base, so synthesis leaves one tie-low cell
# in u_seq.u_min that drives one input of the gate that forms the tie term
# (an AND or a complex gate, as mapping chose). The equivalence proof of the
# result against the patched RTL shows that this input is later_wins.
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  if {[string first u_seq.u_min/ [$inst getName]] != 0 || ![string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [loads_of $net] {
    lappend found [list $inst $load]
  }
}
if {[llength $found] != 1} {
  error "expected one tie-low cell in u_seq.u_min with one load, found [llength $found] loads"
}
lassign [lindex $found 0] tie_low and_pin
set and_gate [$and_pin getInst]
set and_input [[$and_pin getMTerm] getName]

# EDIT
# The tie-low cell stays in place with nothing to drive.
global_route -start_incremental
set spares [nearest_spares $and_gate TIEHIx1]
set tie_high [lindex $spares 0]
reconnect $and_gate $and_input [spare_output_net $tie_high]
puts "TIE [$and_gate getName] ([[$and_gate getMaster] getName]) pin $and_input from [$tie_low getName]\
  to [$tie_high getName]"

# ROUTE
set rerouted [route_edits $eco_dir/tie_drc.rpt]
puts "TIE [llength $rerouted] nets routed again: [lmap net $rerouted {$net getName}]"

finish_stage TIE henc_tie $eco_record $spares $eco_dir/tie_drc.rpt
