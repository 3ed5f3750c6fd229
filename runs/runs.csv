run,date,commit,stage,n_lanes,cells,util_pct,wns_core_ns,tns_core_ns,wns_fabric_ns,hold_wns_ns,overflow,drc,area_um2,record
synth-first,2026-12-22,7e03507,synthesis,8,53029,,+0.005 (estimate),,,,,,7510,runs/synth-first.rst
place-first,2026-12-22,885b284,global placement,8,62920,55.3,-0.317,-48.166,+0.303,,4946,,7510,runs/place-first.rst
place-operands,2026-12-22,521a96d,global placement,8,67229,,-0.114,-2.167,met,,88,,8349,runs/place-operands.rst
rtl-paths,2026-12-23,cb2fa11,global placement,8,77188,55.5,-0.040,-0.362,met,,110,,9470,runs/rtl-paths.rst
route-1,2026-12-22,885b284,routed,8,68847,,-0.114,-31.19,,+0.0007,,0,,runs/route-first.rst
route-4,2026-12-23,521a96d,routed,8,72558,,+0.030,0,met,+0.0097,,0,,runs/route-first.rst
signoff-first,2026-12-23,5b22162,signed off (FAIL: structure equiv rtl crossings clocks ir),8,84636,56.8,+0.044,0,met,+0.010,,0,11833,runs/signoff-first.rst
signoff-pass,2026-12-23,c449035,signed off (PASS),8,85483,56.8,+0.023,0,met,+0.012,,0,11858,runs/signoff-pass.rst
hotspot-1,2026-12-23,860dfe5 (before the status anchor),routed,8,77379,55.5,+0.0335,0,met,+0.0126,,0,,runs/floorplan-hotspot.rst
hotspot-2,2026-12-23,860dfe5,routed,8,77378,55.5,+0.0469,0,met,+0.0128,,0,,runs/floorplan-hotspot.rst
signoff-hotspot-2,2026-12-23,860dfe5,signed off (stopped before drc; FAIL: crossings),8,,,,,,,,,,runs/floorplan-hotspot.rst
hotspot-3,2026-12-23,c2e1a69,routed,8,77540,55.5,+0.0361,0,met,+0.0106,,0,,runs/floorplan-hotspot.rst
checks-hotspot-3,2026-12-23,c2e1a69,signed off (only crossings slack clocks electrical structure: PASS),8,,,+0.0433,0,met,+0.0082,,,,runs/floorplan-hotspot.rst
respin-eco,2026-12-23,c488b1f,respin stages (tie and sticky),8,,,+0.0433,0,met,+0.0082,,0,,runs/respin-eco.rst
release-1.0 base,2026-12-23,ce3cf5d,signed off with the release bars (PASS),8,84699,56.7,+0.0433,0,met,+0.0082,,0,11783,runs/release-1.0.rst
release-1.0 respin,2026-12-23,e4c7565,signed off with the release bars (PASS),8,84699,56.7,+0.0433,0,met,+0.0082,,0,11783,runs/release-1.0.rst
release-attempt,2026-12-23,44109d7,stopped: --release with --record refused,8,,,+0.0361,0,met,+0.0106,,0,,runs/release-1.0.rst
record-base,2026-12-23,c2e1a69,figure checks with --record (9 passed),8,84699,56.7,+0.0433,0,met,+0.0082,,0,11783,runs/release-1.0.rst
record-respin,2026-12-23,c2e1a69,figure checks with --record (9 passed),8,84699,56.7,+0.0433,0,met,+0.0082,,0,11783,runs/release-1.0.rst
spine-trial-A,2026-12-23,3503b60,routed trial and full sign-off (FAIL: scan enable slew),8,86149,57.4,+0.0285,0,met,+0.0123,,0,11988,runs/floorplan-spine.rst
spine-trial-B,2026-12-23,cb8dae5,routed trial with slack and power checks,8,,,+0.0226,0,met,+0.0094,,0,,runs/floorplan-spine.rst
spine-trial-D,2026-12-23,28bd6ce,routed trial,8,,,+0.0217 (flow),0,met,+0.0134 (flow),,0,,runs/floorplan-spine.rst
record-base-1.1,2026-12-23,fb996d5,figure checks with --record (9 passed),8,,,+0.0285,0,met,+0.0129,,0,11965,runs/release-1.1.rst
record-respin-1.1,2026-12-23,fb996d5,figure checks with --record (9 passed),8,,,+0.0285,0,met,+0.0129,,0,11965,runs/release-1.1.rst
release-1.1 base,2026-12-23,77ebf54,signed off with the release bars (PASS),8,87146,57.0,+0.0285,0,met,+0.0129,,0,11965,runs/release-1.1.rst
release-1.1 respin,2026-12-23,77ebf54,signed off with the release bars (PASS),8,87146,57.0,+0.0285,0,met,+0.0129,,0,11965,runs/release-1.1.rst
release-1.0-rebuild,2026-12-23,db8a351,layout of release 1.0 rebuilt with a power run; hot-spot estimate fails (74.2% to 83.0%),8,,,,,,,,0,,runs/floorplan-spine.rst
ci-1.1,2026-12-23,9702f2f,make ci from a clean clone with an empty HOME (passed in 845 s),8,,,,,,,,,,README.md
grade-1100-trial1,2026-12-23,7964151,1.1 GHz grade routed; sign-off slack and electrical checks (PASS) and make respin-room (running minimum +70.7 ps),8,87808,57.3,+0.0355,0,met,+0.0129,,0,12084,runs/grade-1100.rst
grade-1100-full1,2026-12-23,7964151,1.1 GHz grade full sign-off with the release bars (FAIL: workload power at 1.0 ns and so no IR; 26 passed),8,87808,57.3,+0.0355,0,met,+0.0129,,0,12084,runs/grade-1100.rst
ci-13,2026-12-23,7964151,make ci with both grades from a clean clone with an empty HOME (passed in 1074 s beside three sign-off runs),8,,,,,,,,,,README.md
record-base-1100,2026-12-23,c2be6f9,figure checks with --record (9 passed),8,,,+0.0355,0,met,+0.0129,,0,12084,runs/grade-1100.rst
record-respin-1100,2026-12-23,c2be6f9,figure checks with --record (9 passed),8,,,+0.0355,0,met,+0.0129,,0,12084,runs/grade-1100.rst
release-1.2 henc,2026-12-24,6ac797a,signed off with the release bars (PASS),8,87146,57.0,+0.0285,0,met,+0.0129,,0,11965,runs/release-1.2.rst
release-1.2 henc_respin,2026-12-24,6ac797a,signed off with the release bars (PASS),8,87146,57.0,+0.0285,0,met,+0.0129,,0,11965,runs/release-1.2.rst
release-1.2 henc_1100,2026-12-24,6ac797a,signed off with the release bars (PASS),8,87808,57.3,+0.0355,0,met,+0.0129,,0,12084,runs/release-1.2.rst
release-1.2 henc_1100_respin,2026-12-24,6ac797a,signed off with the release bars (PASS),8,87808,57.3,+0.0355,0,met,+0.0129,,0,12084,runs/release-1.2.rst
ci-14,2026-12-24,70fdd20,make ci with both grades from a clean clone with an empty HOME (passed in 729 s),8,,,,,,,,,,README.md
compact-estimate,2026-12-24,b2124f5,released grades rebuilt from release 1.2's inputs (placed DEFs byte for byte); crossings and zone areas read for the compact plan,8,87170,57.0,,,,,,,12219,runs/compact.rst
compact-trial1,2026-12-24,d8005f8,compact outline trial 1 routed (router's extraction); global route 361 tracks over the adjusted capacity and none short of tracks,8,87488,67.98,+0.0256,0,met,+0.0124,361,0,12221,runs/compact.rst
compact-rc1,2026-12-24,1b83bc6,first clean-clone build of trial 1 (FAIL: the spare check's bad input kept 2.13% and passed; make stopped before sign-off),8,87488,67.98,,,,,,0,,runs/compact.rst
compact-rc2,2026-12-24,dd23316,first full sign-off of trial 1 (FAIL: electrical on the scan enable's tree and no record rows),8,87488,67.98,+0.0321,0,met,+0.0121,,0,11992,runs/compact.rst
compact-slack-eco,2026-12-24,f475f05,slack and electrical after the ECO stage (both passed),8,87490,67.98,+0.0321,0,met,+0.0121,,,11992,runs/compact.rst
record-base-compact,2026-12-24,f475f05,figure check with --record of the compact base,8,87490,67.98,+0.0321,0,met,+0.0121,,,11992,runs/signoff.csv
record-respin-compact,2026-12-24,f475f05,figure check with --record of the compact respin,8,87490,67.98,+0.0321,0,met,+0.0121,,,11992,runs/signoff.csv
release-1.3 henc_compact,2026-12-24,9f53e4f,signed off with the release bars (PASS),8,87490,67.98,+0.0321,0,met,+0.0121,,0,11992,runs/compact.rst
release-1.3 henc_compact_respin,2026-12-24,9f53e4f,signed off with the release bars (PASS),8,87490,67.98,+0.0321,0,met,+0.0121,,0,11992,runs/compact.rst
ci-15,2026-12-24,46bdfe7,make ci with both grades and the compact outline from a clean clone with an empty HOME (passed in 789 s),8,,,,,,,,,,README.md
ci-16,2026-12-24,dafd5b4,make ci with both grades and the compact outline from a clean clone with an empty HOME (passed in 884 s),8,,,,,,,,,,README.md
ci-17,2026-12-24,8cc774b,make ci with both grades and the compact outline from a clean clone with an empty HOME on an idle machine (passed in 698 s),8,,,,,,,,,,README.md
power-trial1,2026-12-24,734f434,gated RTL placed and routed on all three layouts; sign-off slack/electrical/power (82.54 / 86.18 / 82.32 mW; 1.1 GHz electrical 21 scan_en pins over),8,,,+0.0239,0,met,+0.0094,,0,,runs/power.rst
power-final,2026-12-24,782fc00,final layouts at 5 threads with the ECO stage; full sign-off with --record (PASS but henc base stopped by out of memory),8,,,+0.0239,0,met,+0.0094,,0,11688,runs/power.rst
release-1.4 henc_1100,2026-12-24,782fc00,signed off with the release bars (PASS),8,,,+0.0321,0,met,+0.0094,,0,11786,runs/power.rst
release-1.4 henc_compact,2026-12-24,782fc00,signed off with the release bars (PASS),8,,,+0.0273,0,met,+0.0126,,0,11971,runs/power.rst
release-1.4 henc,2026-12-24,782fc00,make stopped by out of memory in the base sign-off after 635 s; not signed off,8,,,,,,,,,,runs/power.rst
release-1.4 henc rerun,2026-12-24,782fc00,base sign-off with the release bars alone in the release checkout; equiv coverage lvs passed then stopped by hand for CI; no verdict,8,,,,,,,,,,runs/power.rst
ci-19,2026-12-24,7fc3d5f,.ci/run on a clean clone with an empty HOME: passed in 789 s,8,,,,,,,,,,README.md
release-1.4-1000 henc,2026-12-24,782fc00,signed off alone with the release bars (PASS 29); placed and routed DEFs are release-1.4's,8,,,+0.0239,0,met,+0.0098,,0,11688,runs/power.rst
release-1.4-1000 henc_respin,2026-12-24,782fc00,signed off alone with the release bars (PASS 30); peak memory of the make 21.6 GiB RSS,8,,,+0.0239,0,met,+0.0098,,0,11688,runs/power.rst
scan-gates,2026-12-24,74d9af2,scan shift with the macro clock gates' test enable on the placed and routed netlists of release-1.4 (26 pins pass on all three layouts; the bad input fails on its pin),8,,,,,,,,,,tests/scan_shift/README.rst
hotspot-macro-run,2026-12-24,cc4d96e,keep-out with each macro at its power-run figure on the routed layouts of release-1.4 and release-1.4-1000 (80.35 / 80.16 / 80.53% at 50 um),8,,,,,,,,,,doc/design_review.rst
ci-20,2026-12-24,e77ac0f,.ci/run on a clean clone with an empty HOME: passed in 774 s (scan shift with the macro clock gates on all three layouts),8,,,,,,,,,,README.md
ci-21,2026-12-24,4bc2fec,.ci/run on a clean clone with an empty HOME: passed in 781 s (README shortened; no flow change),8,,,,,,,,,,README.md
ci-22,2026-12-24,4b5bc6d,.ci/run on a clean clone with an empty HOME: passed in 782 s (README and run record Releases; no flow change),8,,,,,,,,,,README.md
ci-23,2026-12-24,9a5cbfa,.ci/run on a clean clone with an empty HOME: passed in 878 s (final README of this change),8,,,,,,,,,,README.md
picture-small,2026-12-24,53e0844,make picture-route's 800 px picture from the routed DEF of release-1.4-1000 (799 x 628 px; README picture),8,,,,,,,,,,runs/releases.rst
slew-reread,2026-12-24,01ffdd1,make macro-clocks-routed on the routed database of release-1.4-1000: partner pin 27.6 ps and worst macro pin 32.6 ps at TT (both documents hold),8,,,,,,,,,,runs/power.rst
bench-before,2026-12-25,a467314,make bench on the RTL of a467314 with the locked testbench's new cases: errors fails on a bit-25 reply and resets stops on the cost-lane assertion (bench 9 of 11),8,,,,,,,,,,runs/protocol-reset.rst
bench-fix,2026-12-25,670a28e,make bench and make bench-respin: bench 11 of 11 and 12 of 12 (bench_metablock_cycles 23258),8,,,,,,,,,,runs/protocol-reset.rst
lane-late,2026-12-25,bb467d7,make test-lane-check: the lane with its result one cycle late stops the workload run on the lane's assertion; errors and resets pass in the simulator on the RTL,8,,,,,,,,,,runs/protocol-reset.rst
reset-arc-probe,2026-12-25,5da3067,make reset-arc-probe: without the clear arcs no path and no model arc; with them 129.6 ps (+420.4) and an arc of 132.8 to 157.8 ps,8,,,,,,,,,,runs/protocol-reset.rst
release-1.5 henc_compact,2026-12-25,f4bccd1,signed off with the release bars (PASS 29 / respin PASS 30); hand-off from 8c11c47; negative proof exit 2 (listed),8,,,+0.0271,0,met,+0.0124,,0,11957,runs/releases.rst
release-1.5 henc f4bccd1,2026-12-25,f4bccd1,base sign-off with the release bars: FAIL on the record check alone (cell area and wire length beyond 2% and setup slack beyond 20 ps of release 1.4's),8,,,+0.0494,0,met,+0.0123,,0,11994,runs/releases.rst
release-1.5 henc_1100 f4bccd1,2026-12-25,f4bccd1,base sign-off with the release bars PASS 29; the hot-spot check then stopped the make (93.74% below the listed 93.8% at 50 um),8,,,+0.0275,0,met,+0.0089,,0,11854,runs/releases.rst
record-1.5,2026-12-25,31517ac,signoff run --only placement routing slack --record on the 1.0 GHz grade's base and respin layouts of release-1.5 (worktrees of their own; rows merged in e4dd108 and 11fbe6a),8,,,+0.0494,,,+0.0123,,0,11994,runs/signoff.csv
release-1.5 henc_1100,2026-12-25,8567eba,laid out again (placed DEF equal to f4bccd1's); base PASS 29; the hot-spot check then stopped on the unlisted 94.90% at 75 um; remaining steps from ed5f764 with make -o on the layout: respin-room FAIL (+19.4 ps against 40) and respin PASS 30 and hand-off,8,,,+0.0275,0,met,+0.0089,,0,11854,runs/releases.rst
release-1.5 henc,2026-12-25,e4dd108,base signed off with the release bars (PASS 29) on the layout of f4bccd1; respin from 11fbe6a PASS 30 (record 16 of 16 on the new rows); hand-off and negative proof exit 2 (listed) from 11fbe6a,8,,,+0.0494,0,met,+0.0123,,0,11994,runs/releases.rst
test-check-handoff-1.5,2026-12-25,8c11c47,make test-check-handoff HANDOFF_REVISION=base OUTLINE=compact: the view check fails on its four bad targets (size keep-out reset arc FF below SS),8,,,,,,,,,,runs/protocol-reset.rst
slew-1.5-compact,2026-12-25,f4bccd1,make macro-clocks-routed OUTLINE=compact on release-1.5: partner table clock pin 54.4 ps at TT (no gate; 26 pins none over 60 ps),8,,,,,,,,,,runs/releases.rst
hotspot-macro-run-1.5,2026-12-25,11fbe6a,make hotspot-macro-run on release-1.5: keep-out 80.32% at 50 um (henc) and 80.53% (compact at f4bccd1),8,,,,,,,,,,runs/releases.rst
ci-24,2026-12-25,628346d,.ci/run on a clean clone with an empty HOME: passed in 1885 s at nice 10 beside two release sign-off runs; every placed DEF is release 1.5's,8,,,,,,,,,,README.md
ci-25,2026-12-25,cb70381,.ci/run on a clean clone with an empty HOME on a quiet machine: passed in 1410 s (mutants 532 s); every placed DEF is release 1.5's,8,,,,,,,,,,README.md
room-listed,2026-12-25,75d4598,make respin-room test-respin-room-listed GRADE=1100 on the layout of release-1.5 (make -o on the layout): OPEN at +19.4 ps against the listed 19.0 ps; the bad input at 20.4 ps fails,8,,,,,,,,,,runs/releases.rst
record-1.5 respin first try,2026-12-25,31517ac,signoff run --only placement routing slack --record on henc_respin stopped by its starter after 5 min because free memory fell to 4 GiB beside two sign-off runs; run again after the compact respin ended,8,,,,,,,,,,runs/signoff.csv
ci-26,2026-12-25,eca17c5,.ci/run on a clean clone with an empty HOME on a quiet machine: passed in 1359 s; every placed DEF is release 1.5's,8,,,,,,,,,,README.md
tie-diagnosis,2026-12-25,c826cb0,timing sessions of the router in a scratch folder on release-1.5's 1.1 GHz tie-stage and base databases with the sign-off SS parasitics: +19.4 ps on the tie stage; +65.5 ps on the base; +19.44 ps on the base with 1 on u_seq.u_min/_133_/B; -20.56 ps with 70 ps setup uncertainty on the capture clock pin,8,,,,,,,,,,runs/grade-1100.rst
tie-trial1-first,2026-12-25,fd618fe,first try of the 1.1 GHz layout with the tie stage's timing (its first SDC uncommitted on c826cb0): the placement stage stopped because get_cells -filter ref_name =~ TIELO* u_seq.u_min/* named nothing and set_case_analysis matched nothing,8,,,,,,,,,,runs/grade-1100.rst
tie-trial1,2026-12-25,6662c1a,1.1 GHz grade laid out with the tie stage's timing (the files of fd618fe and 6662c1a uncommitted on c826cb0) at THREADS=5 and signoff --only slack power: respin-room +133.9 ps; keep-out 93.95% / 95.08%; cell area 11969 um2 by --only placement,8,68594,55.6,+0.0240,0,met,+0.0127,,0,11969,runs/grade-1100.rst
ci-27,2026-12-25,0ffe349,.ci/run on a clean clone with an empty HOME: passed in 1344 s at nice 10 beside the release make of run release-1.5-1100; every placed DEF is release 1.5's (the 1.1 GHz grade's that of 6662c1a),8,,,,,,,,,,README.md
record-1.5-1100,2026-12-25,20fa825,signoff run --only placement routing slack --record on the 1.1 GHz grade's base and respin of run tie-trial1 (the layout of release-1.5-1100) in worktrees of their own: 7 figures each; rows merged by hand,8,,,+0.0240,0,met,+0.0127,,0,11969,runs/signoff.csv
release-1.5-1100 henc_1100,2026-12-25,6662c1a,one make GRADE=1100 THREADS=5 SIGNOFF_FLAGS=--release signoff on a clean clone: base PASS 29 (record 16 of 16); respin-room +133.9 ps; keep-out 93.95% (listed 93.8) / 95.08%; placed and routed DEFs those of tie-trial1,8,68537,57.1,+0.0240,0,met,+0.0127,,0,11969,runs/releases.rst
release-1.5-1100 henc_1100_respin,2026-12-25,6662c1a,the same make: respin PASS 30 (record 16 of 16); hand-offs of both revisions 12 of 12 view checks; negative proof exit 2 after 2483 s (listed); make 11371 s and 21.9 GiB peak RSS,8,68517,57.1,+0.0240,0,met,+0.0127,,0,11969,runs/releases.rst
restored-on-1.5,2026-12-25,3348a89,the restored checks on release-1.5's 1.1 GHz layout: hot-spot estimate with --listed 50=93.8 exits 1 (93.74% below 93.8%; 94.90% at 75 um unlisted); its respin-room log reads ROOM FAIL at +19.4 ps,8,,,,,,,,,,runs/grade-1100.rst
ci-28,2026-12-25,df85260,.ci/run on a clean clone with an empty HOME on a quiet machine: passed in 1135 s; every placed DEF is release 1.5's (the 1.1 GHz grade's that of 6662c1a),8,,,,,,,,,,README.md
ci-29,2026-12-25,372455a,.ci/run on a clean clone with an empty HOME on a quiet machine: passed in 1181 s; every placed DEF is release 1.5's (the 1.1 GHz grade's that of 6662c1a),8,,,,,,,,,,README.md
