run,date,commit,stage,n_lanes,cells,util_pct,wns_core_ns,tns_core_ns,wns_fabric_ns,hold_wns_ns,overflow,drc,area_um2,record
