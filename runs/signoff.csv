name,figure,value
sfsched-a0,bench_first_pick,279
sfsched-a0,bench_pick_interval,287
sfsched-a0,cell_area_um2,870848
sfsched-a0,core_area_um2,2.56098e+06
sfsched-a0,die_area_um2,2.7069e+06
sfsched-a0,excepted_endpoints,2912
sfsched-a0,exceptions,12
sfsched-a0,hold_slack_ns,0.045476
sfsched-a0,max_delays_ns,6.944
sfsched-a0,period_ns,6.944
sfsched-a0,power_mw,64.7832
sfsched-a0,setup_slack_ns,0.628608
sfsched-a0,synth_cells,34099
sfsched-a0,timed_endpoints,68749
sfsched-a0,wire_length_um,2.26817e+06
sfsched-b0,bench_first_pick,279
sfsched-b0,bench_pick_interval,287
sfsched-b0,cell_area_um2,868403
sfsched-b0,core_area_um2,2.32458e+06
sfsched-b0,die_area_um2,2.46593e+06
sfsched-b0,excepted_endpoints,2912
sfsched-b0,exceptions,12
sfsched-b0,hold_slack_ns,0.043058
sfsched-b0,max_delays_ns,6.944
sfsched-b0,period_ns,6.944
sfsched-b0,power_mw,64.6805
sfsched-b0,setup_slack_ns,0.702459
sfsched-b0,synth_cells,34099
sfsched-b0,timed_endpoints,68749
sfsched-b0,wire_length_um,2.2268e+06
