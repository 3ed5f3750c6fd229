source [file join [file dirname [info script]] eco_spares.tcl]

# REGISTERS
set status_bit [register_cell {u_pack.fifo_data[32]}]
set merge_status [register_outputs [register_cell u_pack.merge_status]]
set limited [register_outputs [register_cell u_pack.limited]]
set old_data [[$status_bit findITerm D] getNet]
if {$old_data eq "NULL"} {
  error "[$status_bit getName] has no data input"
}

# FORM OF THE GATE
# The status word loads a 0 into bit 32 and is the only load while
# merge_status is 1, so the new data input is old_data | (merge_status & limited).
# With true polarities that is AOI22 (merge_status, limited, old_data, old_data)
# and an inverter. With inverted ones it is OAI22 (merge_status_n, limited_n,
# ~old_data, ~old_data) behind an inverter on old_data. Each polarity that the
# netlist lacks costs one more inverter, and the cheaper form is taken.
set cost [dict create true 0 inverted 0]
foreach outputs [list $merge_status $limited] {
  foreach polarity {true inverted} {
    if {![dict exists $outputs $polarity]} {
      dict incr cost $polarity
    }
  }
}
set polarity [expr {[dict get $cost true] <= [dict get $cost inverted] ? "true" : "inverted"}]
set other [expr {$polarity eq "true" ? "inverted" : "true"}]
set cells [expr {$polarity eq "true" ? {AOI22x1 INVx1} : {INVx1 OAI22x1}}]
lappend cells {*}[lrepeat [dict get $cost $polarity] INVx1]

# EDIT
global_route -start_incremental
set spares [nearest_spares $status_bit $cells]
set extra_inverters [lrange $spares 2 end]

set inputs {}
foreach outputs [list $merge_status $limited] {
  if {[dict exists $outputs $polarity]} {
    lappend inputs [dict get $outputs $polarity]
  } else {
    set inverter [lindex $extra_inverters 0]
    set extra_inverters [lrange $extra_inverters 1 end]
    reconnect $inverter A [dict get $outputs $other]
    lappend inputs [spare_output_net $inverter]
  }
}
lassign $inputs status_net limited_net

if {$polarity eq "true"} {
  lassign $spares gate inverter
  foreach {pin net} [list A1 $status_net A2 $limited_net B1 $old_data B2 $old_data] {
    reconnect $gate $pin $net
  }
  reconnect $inverter A [spare_output_net $gate]
  reconnect $status_bit D [spare_output_net $inverter]
} else {
  lassign $spares inverter gate
  reconnect $inverter A $old_data
  set inverted_data [spare_output_net $inverter]
  foreach {pin net} [list A1 $status_net A2 $limited_net B1 $inverted_data B2 $inverted_data] {
    reconnect $gate $pin $net
  }
  reconnect $status_bit D [spare_output_net $gate]
}
check_spare_inputs $spares
puts "STICKY [$status_bit getName] D from [$old_data getName] through [lmap spare $spares {$spare getName}],\
  $polarity merge_status [$status_net getName] and limited [$limited_net getName]"

# ROUTE
set rerouted [route_edits $eco_dir/sticky_drc.rpt]
puts "STICKY [llength $rerouted] nets routed again: [lmap net $rerouted {$net getName}]"

finish_stage STICKY henc_respin $eco_record $spares $eco_dir/sticky_drc.rpt
