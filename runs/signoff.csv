name,figure,value
bct_cluster,bench_cmacs_per_cycle,5.42
bct_cluster,bench_cycles,3022
bct_cluster,cell_area_um2,7581.03
bct_cluster,core_area_um2,90642.8
bct_cluster,die_area_um2,91259.9
bct_cluster,excepted_endpoints,0
bct_cluster,exceptions,1
bct_cluster,hold_slack_ns,0.009537
bct_cluster,period_ns,1.25
bct_cluster,power_mw,118.394
bct_cluster,setup_slack_ns,0.132608
bct_cluster,synth_cells,33291
bct_cluster,timed_endpoints,49702
bct_cluster,wire_length_um,730602
bct_complex,bench_cmacs_per_cycle,5.42
bct_complex,bench_cycles,3022
bct_complex,cell_area_um2,3287.19
bct_complex,core_area_um2,5237.86
bct_complex,die_area_um2,5555.94
bct_complex,excepted_endpoints,0
bct_complex,exceptions,1
bct_complex,hold_slack_ns,0.011174
bct_complex,period_ns,1.25
bct_complex,power_mw,5.03932
bct_complex,setup_slack_ns,0.057234
bct_complex,synth_cells,17298
bct_complex,timed_endpoints,16458
bct_complex,wire_length_um,145778
