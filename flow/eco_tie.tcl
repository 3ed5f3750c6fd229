source [file join [file dirname [info script]] eco_spares.tcl]

# TIE RULE GATE
# later_wins is a constant in the base, so synthesis leaves tie-low cells in
# u_seq.u_min that drive inputs of the one gate that forms the tie term (an
# AND or a complex gate, as mapping chose). At 1.0 GHz that is one input; at
# 909 ps mapping gives later_wins to two inputs of an AO33, each on its own
# tie cell. The equivalence proof of the result against the patched RTL shows
# that these inputs are later_wins.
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
set gates [lsort -unique [lmap entry $found {[[lindex $entry 1] getInst] getName}]]
if {[llength $found] == 0 || [llength $gates] != 1} {
  error "expected tie-low cells in u_seq.u_min on one gate, found [llength $found] loads on [llength $gates] gates"
}
set and_gate [[lindex [lindex $found 0] 1] getInst]

# EDIT
# The tie-low cells stay in place with nothing to drive.
global_route -start_incremental
set spares [nearest_spares $and_gate TIEHIx1]
set tie_high [lindex $spares 0]
set high_net [spare_output_net $tie_high]
foreach entry $found {
  lassign $entry tie_low and_pin
  set and_input [[$and_pin getMTerm] getName]
  reconnect $and_gate $and_input $high_net
  puts "TIE [$and_gate getName] ([[$and_gate getMaster] getName]) pin $and_input from [$tie_low getName]\
  to [$tie_high getName]"
}

# ROUTE
set rerouted [route_edits $eco_dir/tie_drc.rpt]
puts "TIE [llength $rerouted] nets routed again: [lmap net $rerouted {$net getName}]"

finish_stage TIE henc_tie $eco_record $spares $eco_dir/tie_drc.rpt
