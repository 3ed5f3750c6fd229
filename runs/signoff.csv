name,figure,value
henc,bench_metablock_cycles,23258
henc,cell_area_um2,11993.7
henc,core_area_um2,54888.8
henc,die_area_um2,56949.2
henc,excepted_endpoints,68
henc,exceptions,11
henc,hold_slack_ns,0.012333
henc,max_delays_ns,1
henc,period_ns,1
henc,power_mw,82.5361
henc,setup_slack_ns,0.049358
henc,synth_cells,67795
henc,timed_endpoints,53438
henc,wire_length_um,790092
henc_1100,bench_metablock_cycles,23258
henc_1100,cell_area_um2,11969.2
henc_1100,core_area_um2,54888.8
henc_1100,die_area_um2,56949.2
henc_1100,excepted_endpoints,68
henc_1100,exceptions,11
henc_1100,hold_slack_ns,0.012678
henc_1100,max_delays_ns,0.909
henc_1100,period_ns,0.909
henc_1100,power_mw,86.1804
henc_1100,setup_slack_ns,0.023985
henc_1100,synth_cells,68472
henc_1100,timed_endpoints,53442
henc_1100,wire_length_um,775642
henc_1100_respin,bench_metablock_cycles,23258
henc_1100_respin,cell_area_um2,11969.2
henc_1100_respin,core_area_um2,54888.8
henc_1100_respin,die_area_um2,56949.2
henc_1100_respin,excepted_endpoints,68
henc_1100_respin,exceptions,11
henc_1100_respin,hold_slack_ns,0.012678
henc_1100_respin,max_delays_ns,0.909
henc_1100_respin,period_ns,0.909
henc_1100_respin,power_mw,86.1249
henc_1100_respin,setup_slack_ns,0.023985
henc_1100_respin,synth_cells,68722
henc_1100_respin,timed_endpoints,53442
henc_1100_respin,wire_length_um,775726
henc_compact,bench_metablock_cycles,23258
henc_compact,cell_area_um2,11970.7
henc_compact,core_area_um2,46065.5
henc_compact,die_area_um2,47954.6
henc_compact,excepted_endpoints,68
henc_compact,exceptions,11
henc_compact,hold_slack_ns,0.012613
henc_compact,max_delays_ns,1
henc_compact,period_ns,1
henc_compact,power_mw,82.3208
henc_compact,setup_slack_ns,0.027258
henc_compact,synth_cells,67795
henc_compact,timed_endpoints,53478
henc_compact,wire_length_um,765915
henc_compact_respin,bench_metablock_cycles,23258
henc_compact_respin,cell_area_um2,11970.7
henc_compact_respin,core_area_um2,46065.5
henc_compact_respin,die_area_um2,47954.6
henc_compact_respin,excepted_endpoints,68
henc_compact_respin,exceptions,11
henc_compact_respin,hold_slack_ns,0.012613
henc_compact_respin,max_delays_ns,1
henc_compact_respin,period_ns,1
henc_compact_respin,power_mw,82.321
henc_compact_respin,setup_slack_ns,0.027258
henc_compact_respin,synth_cells,68018
henc_compact_respin,timed_endpoints,53478
henc_compact_respin,wire_length_um,765948
henc_respin,bench_metablock_cycles,23258
henc_respin,cell_area_um2,11993.7
henc_respin,core_area_um2,54888.8
henc_respin,die_area_um2,56949.2
henc_respin,excepted_endpoints,68
henc_respin,exceptions,11
henc_respin,hold_slack_ns,0.012333
henc_respin,max_delays_ns,1
henc_respin,period_ns,1
henc_respin,power_mw,82.5362
henc_respin,setup_slack_ns,0.049358
henc_respin,synth_cells,68018
henc_respin,timed_endpoints,53438
henc_respin,wire_length_um,790134
