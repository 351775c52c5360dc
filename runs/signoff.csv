name,figure,value
sfsched-a0,bench_first_pick,279
sfsched-a0,bench_pick_interval,287
sfsched-a0,cell_area_um2,874388
sfsched-a0,core_area_um2,2.56098e+06
sfsched-a0,die_area_um2,2.7069e+06
sfsched-a0,excepted_endpoints,2918
sfsched-a0,exceptions,12
sfsched-a0,hold_slack_ns,0.072886
sfsched-a0,max_delays_ns,6.944
sfsched-a0,period_ns,6.944
sfsched-a0,power_mw,64.8478
sfsched-a0,setup_slack_ns,0.71558
sfsched-a0,synth_cells,34121
sfsched-a0,timed_endpoints,68783
sfsched-a0,wire_length_um,2.26848e+06
sfsched-a1,bench_first_pick,279
sfsched-a1,bench_pick_interval,287
sfsched-a1,cell_area_um2,874388
sfsched-a1,core_area_um2,2.56098e+06
sfsched-a1,die_area_um2,2.7069e+06
sfsched-a1,excepted_endpoints,2918
sfsched-a1,exceptions,12
sfsched-a1,hold_slack_ns,0.071733
sfsched-a1,max_delays_ns,6.944
sfsched-a1,period_ns,6.944
sfsched-a1,power_mw,64.8523
sfsched-a1,setup_slack_ns,0.716726
sfsched-a1,synth_cells,34120
sfsched-a1,timed_endpoints,68807
sfsched-a1,wire_length_um,2.27559e+06
sfsched-b0,bench_first_pick,279
sfsched-b0,bench_pick_interval,287
sfsched-b0,cell_area_um2,878122
sfsched-b0,core_area_um2,2.32458e+06
sfsched-b0,die_area_um2,2.46593e+06
sfsched-b0,excepted_endpoints,2918
sfsched-b0,exceptions,12
sfsched-b0,hold_slack_ns,0.067367
sfsched-b0,max_delays_ns,6.944
sfsched-b0,period_ns,6.944
sfsched-b0,power_mw,65.335
sfsched-b0,setup_slack_ns,0.595066
sfsched-b0,synth_cells,34121
sfsched-b0,timed_endpoints,68783
sfsched-b0,wire_length_um,2.28044e+06
sfsched-b1,bench_first_pick,279
sfsched-b1,bench_pick_interval,287
sfsched-b1,cell_area_um2,878122
sfsched-b1,core_area_um2,2.32458e+06
sfsched-b1,die_area_um2,2.46593e+06
sfsched-b1,excepted_endpoints,2918
sfsched-b1,exceptions,12
sfsched-b1,hold_slack_ns,0.066888
sfsched-b1,max_delays_ns,6.944
sfsched-b1,period_ns,6.944
sfsched-b1,power_mw,65.3384
sfsched-b1,setup_slack_ns,0.593816
sfsched-b1,synth_cells,34120
sfsched-b1,timed_endpoints,68807
sfsched-b1,wire_length_um,2.28701e+06
sfsched-compact-c0,bench_first_pick,279
sfsched-compact-c0,bench_pick_interval,287
sfsched-compact-c0,cell_area_um2,873033
sfsched-compact-c0,core_area_um2,1.85967e+06
sfsched-compact-c0,die_area_um2,1.99202e+06
sfsched-compact-c0,excepted_endpoints,2918
sfsched-compact-c0,exceptions,12
sfsched-compact-c0,hold_slack_ns,0.083301
sfsched-compact-c0,max_delays_ns,6.944
sfsched-compact-c0,period_ns,6.944
sfsched-compact-c0,power_mw,43.7634
sfsched-compact-c0,setup_slack_ns,0.787757
sfsched-compact-c0,synth_cells,32926
sfsched-compact-c0,timed_endpoints,68915
sfsched-compact-c0,wire_length_um,2.13432e+06
sfsched-fast-a0,bench_first_pick,279
sfsched-fast-a0,bench_pick_interval,287
sfsched-fast-a0,cell_area_um2,892260
sfsched-fast-a0,core_area_um2,2.56098e+06
sfsched-fast-a0,die_area_um2,2.7069e+06
sfsched-fast-a0,excepted_endpoints,2918
sfsched-fast-a0,exceptions,12
sfsched-fast-a0,hold_slack_ns,0.045118
sfsched-fast-a0,max_delays_ns,6
sfsched-fast-a0,period_ns,6
sfsched-fast-a0,power_mw,75.8905
sfsched-fast-a0,setup_slack_ns,0.338261
sfsched-fast-a0,synth_cells,34234
sfsched-fast-a0,timed_endpoints,68819
sfsched-fast-a0,wire_length_um,2.36558e+06
sfsched-fast-b0,bench_first_pick,279
sfsched-fast-b0,bench_pick_interval,287
sfsched-fast-b0,cell_area_um2,886118
sfsched-fast-b0,core_area_um2,2.32458e+06
sfsched-fast-b0,die_area_um2,2.46593e+06
sfsched-fast-b0,excepted_endpoints,2918
sfsched-fast-b0,exceptions,12
sfsched-fast-b0,hold_slack_ns,0.06653
sfsched-fast-b0,max_delays_ns,6
sfsched-fast-b0,period_ns,6
sfsched-fast-b0,power_mw,75.246
sfsched-fast-b0,setup_slack_ns,0.355431
sfsched-fast-b0,synth_cells,34234
sfsched-fast-b0,timed_endpoints,68819
sfsched-fast-b0,wire_length_um,2.27048e+06
sfsched-field-power-a0,bench_first_pick,279
sfsched-field-power-a0,bench_pick_interval,287
sfsched-field-power-a0,cell_area_um2,896479
sfsched-field-power-a0,core_area_um2,2.56098e+06
sfsched-field-power-a0,die_area_um2,2.7069e+06
sfsched-field-power-a0,excepted_endpoints,2918
sfsched-field-power-a0,exceptions,12
sfsched-field-power-a0,hold_slack_ns,0.061463
sfsched-field-power-a0,max_delays_ns,6.944
sfsched-field-power-a0,period_ns,6.944
sfsched-field-power-a0,power_mw,45.8364
sfsched-field-power-a0,setup_slack_ns,0.846541
sfsched-field-power-a0,synth_cells,33151
sfsched-field-power-a0,timed_endpoints,69302
sfsched-field-power-a0,wire_length_um,2.29985e+06
sfsched-field-power-b0,bench_first_pick,279
sfsched-field-power-b0,bench_pick_interval,287
sfsched-field-power-b0,cell_area_um2,878647
sfsched-field-power-b0,core_area_um2,2.32458e+06
sfsched-field-power-b0,die_area_um2,2.46593e+06
sfsched-field-power-b0,excepted_endpoints,2918
sfsched-field-power-b0,exceptions,12
sfsched-field-power-b0,hold_slack_ns,0.070803
sfsched-field-power-b0,max_delays_ns,6.944
sfsched-field-power-b0,period_ns,6.944
sfsched-field-power-b0,power_mw,45.6467
sfsched-field-power-b0,setup_slack_ns,0.688687
sfsched-field-power-b0,synth_cells,33151
sfsched-field-power-b0,timed_endpoints,69302
sfsched-field-power-b0,wire_length_um,2.28485e+06
sfsched-low-power-a0,bench_first_pick,279
sfsched-low-power-a0,bench_pick_interval,287
sfsched-low-power-a0,cell_area_um2,880984
sfsched-low-power-a0,core_area_um2,2.56098e+06
sfsched-low-power-a0,die_area_um2,2.7069e+06
sfsched-low-power-a0,excepted_endpoints,2918
sfsched-low-power-a0,exceptions,12
sfsched-low-power-a0,hold_slack_ns,0.067138
sfsched-low-power-a0,max_delays_ns,6.944
sfsched-low-power-a0,period_ns,6.944
sfsched-low-power-a0,power_mw,43.6016
sfsched-low-power-a0,setup_slack_ns,0.836134
sfsched-low-power-a0,synth_cells,32926
sfsched-low-power-a0,timed_endpoints,68915
sfsched-low-power-a0,wire_length_um,2.31428e+06
sfsched-low-power-b0,bench_first_pick,279
sfsched-low-power-b0,bench_pick_interval,287
sfsched-low-power-b0,cell_area_um2,881301
sfsched-low-power-b0,core_area_um2,2.32458e+06
sfsched-low-power-b0,die_area_um2,2.46593e+06
sfsched-low-power-b0,excepted_endpoints,2918
sfsched-low-power-b0,exceptions,12
sfsched-low-power-b0,hold_slack_ns,0.074425
sfsched-low-power-b0,max_delays_ns,6.944
sfsched-low-power-b0,period_ns,6.944
sfsched-low-power-b0,power_mw,44.6759
sfsched-low-power-b0,setup_slack_ns,0.615184
sfsched-low-power-b0,synth_cells,32926
sfsched-low-power-b0,timed_endpoints,68915
sfsched-low-power-b0,wire_length_um,2.28309e+06
