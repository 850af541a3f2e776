name,figure,value
bct_cluster,bench_cmacs_per_cycle,5.42
bct_cluster,bench_cycles,3022
bct_cluster,cell_area_um2,7552.22
bct_cluster,core_area_um2,96770.7
bct_cluster,die_area_um2,97403.7
bct_cluster,excepted_endpoints,0
bct_cluster,exceptions,1
bct_cluster,hold_slack_ns,0.009952
bct_cluster,period_ns,1.25
bct_cluster,power_mw,117.535
bct_cluster,setup_slack_ns,0.146016
bct_cluster,synth_cells,33680
bct_cluster,timed_endpoints,49702
bct_cluster,wire_length_um,725989
bct_complex,bench_cmacs_per_cycle,5.42
bct_complex,bench_cycles,3022
bct_complex,cell_area_um2,3275.88
bct_complex,core_area_um2,5749.04
bct_complex,die_area_um2,6082.05
bct_complex,excepted_endpoints,0
bct_complex,exceptions,1
bct_complex,hold_slack_ns,0.011158
bct_complex,period_ns,1.25
bct_complex,power_mw,4.96774
bct_complex,setup_slack_ns,0.030959
bct_complex,synth_cells,17360
bct_complex,timed_endpoints,16458
bct_complex,wire_length_um,145588
