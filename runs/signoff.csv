name,figure,value
bvh_bank,bench_hit_latency_cycles,8
bvh_bank,bench_hit_nodes_per_cycle,1.747
bvh_bank,bench_hit_nodes_per_cycle_fill,1.661
bvh_bank,cell_area_um2,1171.42
bvh_bank,core_area_um2,17876.7
bvh_bank,die_area_um2,18419.8
bvh_bank,excepted_endpoints,0
bvh_bank,exceptions,2
bvh_bank,hold_slack_ns,0.003818
bvh_bank,period_ns,0.943
bvh_bank,power_mw,34.1975
bvh_bank,setup_slack_ns,0.003248
bvh_bank,synth_cells,5243
bvh_bank,timed_endpoints,10486
bvh_bank,wire_length_um,154403
grunion_bvh,bench_hit_latency_cycles,8
grunion_bvh,bench_hit_nodes_per_cycle,1.746
grunion_bvh,bench_hit_nodes_per_cycle_fill,1.635
grunion_bvh,cell_area_um2,7758.08
grunion_bvh,core_area_um2,113024
grunion_bvh,die_area_um2,116470
grunion_bvh,excepted_endpoints,802
grunion_bvh,exceptions,16
grunion_bvh,hold_slack_ns,0.002866
grunion_bvh,max_delays_ns,0.943
grunion_bvh,period_ns,0.943
grunion_bvh,power_mw,164.43
grunion_bvh,setup_slack_ns,0.000372
grunion_bvh,synth_cells,36991
grunion_bvh,timed_endpoints,39985
grunion_bvh,wire_length_um,1.11366e+06
