run,date,commit,stage,n_lanes,cells,util_pct,wns_core_ns,tns_core_ns,wns_fabric_ns,hold_wns_ns,overflow,drc,area_um2,record
synth-first,2026-12-22,7e03507,synthesis,8,53029,,+0.005 (estimate),,,,,,7510,runs/synth-first.rst
place-first,2026-12-22,885b284,global placement,8,62920,55.3,-0.317,-48.166,+0.303,,4946,,7510,runs/place-first.rst
place-operands,2026-12-22,521a96d,global placement,8,67229,,-0.114,-2.167,met,,88,,8349,runs/place-operands.rst
rtl-paths,2026-12-23,cb2fa11,global placement,8,77188,55.5,-0.040,-0.362,met,,110,,9470,runs/rtl-paths.rst
route-1,2026-12-22,885b284,routed,8,68847,,-0.114,-31.19,,+0.0007,,0,,runs/route-first.rst
route-4,2026-12-23,521a96d,routed,8,72558,,+0.030,0,met,+0.0097,,0,,runs/route-first.rst
signoff-first,2026-12-23,5b22162,signed off (FAIL: structure equiv rtl crossings clocks ir),8,84636,56.8,+0.044,0,met,+0.010,,0,11833,runs/signoff-first.rst
signoff-pass,2026-12-23,c449035,signed off (PASS),8,85483,56.8,+0.023,0,met,+0.012,,0,11858,runs/signoff-pass.rst
