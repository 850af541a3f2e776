name,figure,value
bct_complex,cell_area_um2,3637.7
bct_complex,core_area_um2,5749.04
bct_complex,die_area_um2,6082.05
bct_complex,excepted_endpoints,0
bct_complex,exceptions,1
bct_complex,hold_slack_ns,0.010604
bct_complex,period_ns,1.25
bct_complex,setup_slack_ns,0.071792
bct_complex,synth_cells,21465
bct_complex,timed_endpoints,16196
bct_complex,wire_length_um,155776
