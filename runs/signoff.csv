name,figure,value
bct_cluster,bench_cmacs_per_cycle,5.42
bct_cluster,bench_cycles,3022
bct_cluster,cell_area_um2,8792.67
bct_cluster,core_area_um2,96770.7
bct_cluster,die_area_um2,97403.7
bct_cluster,excepted_endpoints,0
bct_cluster,exceptions,1
bct_cluster,hold_slack_ns,0.009589
bct_cluster,period_ns,1.25
bct_cluster,power_mw,148.719
bct_cluster,setup_slack_ns,0.135695
bct_cluster,synth_cells,42433
bct_cluster,timed_endpoints,49172
bct_cluster,wire_length_um,752002
bct_complex,bench_cmacs_per_cycle,5.42
bct_complex,bench_cycles,3022
bct_complex,cell_area_um2,3658.57
bct_complex,core_area_um2,5749.04
bct_complex,die_area_um2,6082.05
bct_complex,excepted_endpoints,0
bct_complex,exceptions,1
bct_complex,hold_slack_ns,0.010263
bct_complex,period_ns,1.25
bct_complex,power_mw,7.83019
bct_complex,setup_slack_ns,0.035813
bct_complex,synth_cells,21742
bct_complex,timed_endpoints,16212
bct_complex,wire_length_um,154848
