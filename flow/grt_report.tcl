# GLOBAL ROUTE REPORT
# Judges a trial at global route: loads the clock tree stage's database, routes it globally as the routing stage
# does, and prints the use and overflow of each layer, before any repair. It writes nothing back.
source [file join [file dirname [info script]] setup.tcl]

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/henc_cts.odb
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -congestion_report_file $::env(GRT_REPORT)
