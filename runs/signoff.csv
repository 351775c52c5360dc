name,figure,value
sfsched-a0,bench_first_pick,279
sfsched-a0,bench_pick_interval,287
sfsched-a0,cell_area_um2,871378
sfsched-a0,core_area_um2,2.56098e+06
sfsched-a0,die_area_um2,2.7069e+06
sfsched-a0,excepted_endpoints,2916
sfsched-a0,exceptions,12
sfsched-a0,hold_slack_ns,0.045254
sfsched-a0,max_delays_ns,6.944
sfsched-a0,period_ns,6.944
sfsched-a0,power_mw,64.7733
sfsched-a0,setup_slack_ns,0.724817
sfsched-a0,synth_cells,34099
sfsched-a0,timed_endpoints,68751
sfsched-a0,wire_length_um,2.26813e+06
sfsched-b0,bench_first_pick,279
sfsched-b0,bench_pick_interval,287
sfsched-b0,cell_area_um2,868604
sfsched-b0,core_area_um2,2.32458e+06
sfsched-b0,die_area_um2,2.46593e+06
sfsched-b0,excepted_endpoints,2916
sfsched-b0,exceptions,12
sfsched-b0,hold_slack_ns,0.038788
sfsched-b0,max_delays_ns,6.944
sfsched-b0,period_ns,6.944
sfsched-b0,power_mw,64.6795
sfsched-b0,setup_slack_ns,0.69963
sfsched-b0,synth_cells,34099
sfsched-b0,timed_endpoints,68751
sfsched-b0,wire_length_um,2.22684e+06
