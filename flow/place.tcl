source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage grid
load_constraints
check_endpoints 0
check_macros
check_supplies

global_placement -timing_driven -density $place_density

save_stage place
