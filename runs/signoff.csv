name,figure,value
henc,bench_metablock_cycles,23258
henc,cell_area_um2,11858.5
henc,core_area_um2,54888.8
henc,die_area_um2,56949.2
henc,excepted_endpoints,2934
henc,exceptions,11
henc,hold_slack_ns,0.012419
henc,max_delays_ns,1
henc,period_ns,1
henc,power_mw,122.424
henc,setup_slack_ns,0.02302
henc,synth_cells,67907
henc,timed_endpoints,53388
henc,wire_length_um,759238
