name,figure,value
sfsched-a0,bench_first_pick,279
sfsched-a0,bench_pick_interval,287
sfsched-a0,cell_area_um2,880069
sfsched-a0,core_area_um2,2.56098e+06
sfsched-a0,die_area_um2,2.7069e+06
sfsched-a0,excepted_endpoints,2912
sfsched-a0,exceptions,12
sfsched-a0,hold_slack_ns,0.067586
sfsched-a0,max_delays_ns,6.944
sfsched-a0,period_ns,6.944
sfsched-a0,power_mw,64.7851
sfsched-a0,setup_slack_ns,0.781963
sfsched-a0,synth_cells,34172
sfsched-a0,timed_endpoints,68749
sfsched-a0,wire_length_um,2.24863e+06
sfsched-a1,bench_first_pick,279
sfsched-a1,bench_pick_interval,287
sfsched-a1,cell_area_um2,880069
sfsched-a1,core_area_um2,2.56098e+06
sfsched-a1,die_area_um2,2.7069e+06
sfsched-a1,excepted_endpoints,2912
sfsched-a1,exceptions,12
sfsched-a1,hold_slack_ns,0.067647
sfsched-a1,max_delays_ns,6.944
sfsched-a1,period_ns,6.944
sfsched-a1,power_mw,64.7874
sfsched-a1,setup_slack_ns,0.619165
sfsched-a1,synth_cells,34144
sfsched-a1,timed_endpoints,68773
sfsched-a1,wire_length_um,2.25574e+06
sfsched-b0,bench_first_pick,279
sfsched-b0,bench_pick_interval,287
sfsched-b0,cell_area_um2,878226
sfsched-b0,core_area_um2,2.32458e+06
sfsched-b0,die_area_um2,2.46593e+06
sfsched-b0,excepted_endpoints,2912
sfsched-b0,exceptions,12
sfsched-b0,hold_slack_ns,0.074534
sfsched-b0,max_delays_ns,6.944
sfsched-b0,period_ns,6.944
sfsched-b0,power_mw,65.2809
sfsched-b0,setup_slack_ns,0.699214
sfsched-b0,synth_cells,34172
sfsched-b0,timed_endpoints,68749
sfsched-b0,wire_length_um,2.23972e+06
sfsched-b1,bench_first_pick,279
sfsched-b1,bench_pick_interval,287
sfsched-b1,cell_area_um2,878226
sfsched-b1,core_area_um2,2.32458e+06
sfsched-b1,die_area_um2,2.46593e+06
sfsched-b1,excepted_endpoints,2912
sfsched-b1,exceptions,12
sfsched-b1,hold_slack_ns,0.074656
sfsched-b1,max_delays_ns,6.944
sfsched-b1,period_ns,6.944
sfsched-b1,power_mw,65.2843
sfsched-b1,setup_slack_ns,0.70406
sfsched-b1,synth_cells,34144
sfsched-b1,timed_endpoints,68773
sfsched-b1,wire_length_um,2.24554e+06
sfsched-compact-c0,bench_first_pick,279
sfsched-compact-c0,bench_pick_interval,287
sfsched-compact-c0,cell_area_um2,876114
sfsched-compact-c0,core_area_um2,1.85967e+06
sfsched-compact-c0,die_area_um2,1.99202e+06
sfsched-compact-c0,excepted_endpoints,2912
sfsched-compact-c0,exceptions,12
sfsched-compact-c0,hold_slack_ns,0.082612
sfsched-compact-c0,max_delays_ns,6.944
sfsched-compact-c0,period_ns,6.944
sfsched-compact-c0,power_mw,43.3796
sfsched-compact-c0,setup_slack_ns,0.86394
sfsched-compact-c0,synth_cells,32898
sfsched-compact-c0,timed_endpoints,68881
sfsched-compact-c0,wire_length_um,2.11674e+06
sfsched-fast-a0,bench_first_pick,279
sfsched-fast-a0,bench_pick_interval,287
sfsched-fast-a0,cell_area_um2,892817
sfsched-fast-a0,core_area_um2,2.56098e+06
sfsched-fast-a0,die_area_um2,2.7069e+06
sfsched-fast-a0,excepted_endpoints,2912
sfsched-fast-a0,exceptions,12
sfsched-fast-a0,hold_slack_ns,0.059575
sfsched-fast-a0,max_delays_ns,6
sfsched-fast-a0,period_ns,6
sfsched-fast-a0,power_mw,75.2679
sfsched-fast-a0,setup_slack_ns,0.284309
sfsched-fast-a0,synth_cells,34146
sfsched-fast-a0,timed_endpoints,68785
sfsched-fast-a0,wire_length_um,2.32044e+06
sfsched-fast-b0,bench_first_pick,279
sfsched-fast-b0,bench_pick_interval,287
sfsched-fast-b0,cell_area_um2,899405
sfsched-fast-b0,core_area_um2,2.32458e+06
sfsched-fast-b0,die_area_um2,2.46593e+06
sfsched-fast-b0,excepted_endpoints,2912
sfsched-fast-b0,exceptions,12
sfsched-fast-b0,hold_slack_ns,0.071683
sfsched-fast-b0,max_delays_ns,6
sfsched-fast-b0,period_ns,6
sfsched-fast-b0,power_mw,75.4579
sfsched-fast-b0,setup_slack_ns,0.297917
sfsched-fast-b0,synth_cells,34146
sfsched-fast-b0,timed_endpoints,68785
sfsched-fast-b0,wire_length_um,2.32222e+06
sfsched-field-power-a0,bench_first_pick,279
sfsched-field-power-a0,bench_pick_interval,287
sfsched-field-power-a0,cell_area_um2,878832
sfsched-field-power-a0,core_area_um2,2.56098e+06
sfsched-field-power-a0,die_area_um2,2.7069e+06
sfsched-field-power-a0,excepted_endpoints,2912
sfsched-field-power-a0,exceptions,12
sfsched-field-power-a0,hold_slack_ns,0.039143
sfsched-field-power-a0,max_delays_ns,6.944
sfsched-field-power-a0,period_ns,6.944
sfsched-field-power-a0,power_mw,45.4325
sfsched-field-power-a0,setup_slack_ns,0.851285
sfsched-field-power-a0,synth_cells,33137
sfsched-field-power-a0,timed_endpoints,69268
sfsched-field-power-a0,wire_length_um,2.27564e+06
sfsched-field-power-b0,bench_first_pick,279
sfsched-field-power-b0,bench_pick_interval,287
sfsched-field-power-b0,cell_area_um2,893255
sfsched-field-power-b0,core_area_um2,2.32458e+06
sfsched-field-power-b0,die_area_um2,2.46593e+06
sfsched-field-power-b0,excepted_endpoints,2912
sfsched-field-power-b0,exceptions,12
sfsched-field-power-b0,hold_slack_ns,0.057964
sfsched-field-power-b0,max_delays_ns,6.944
sfsched-field-power-b0,period_ns,6.944
sfsched-field-power-b0,power_mw,45.5956
sfsched-field-power-b0,setup_slack_ns,0.882395
sfsched-field-power-b0,synth_cells,33137
sfsched-field-power-b0,timed_endpoints,69268
sfsched-field-power-b0,wire_length_um,2.2813e+06
sfsched-low-power-a0,bench_first_pick,279
sfsched-low-power-a0,bench_pick_interval,287
sfsched-low-power-a0,cell_area_um2,885785
sfsched-low-power-a0,core_area_um2,2.56098e+06
sfsched-low-power-a0,die_area_um2,2.7069e+06
sfsched-low-power-a0,excepted_endpoints,2912
sfsched-low-power-a0,exceptions,12
sfsched-low-power-a0,hold_slack_ns,0.068951
sfsched-low-power-a0,max_delays_ns,6.944
sfsched-low-power-a0,period_ns,6.944
sfsched-low-power-a0,power_mw,44.0981
sfsched-low-power-a0,setup_slack_ns,0.897774
sfsched-low-power-a0,synth_cells,32898
sfsched-low-power-a0,timed_endpoints,68881
sfsched-low-power-a0,wire_length_um,2.28642e+06
sfsched-low-power-b0,bench_first_pick,279
sfsched-low-power-b0,bench_pick_interval,287
sfsched-low-power-b0,cell_area_um2,879278
sfsched-low-power-b0,core_area_um2,2.32458e+06
sfsched-low-power-b0,die_area_um2,2.46593e+06
sfsched-low-power-b0,excepted_endpoints,2912
sfsched-low-power-b0,exceptions,12
sfsched-low-power-b0,hold_slack_ns,0.063885
sfsched-low-power-b0,max_delays_ns,6.944
sfsched-low-power-b0,period_ns,6.944
sfsched-low-power-b0,power_mw,44.0865
sfsched-low-power-b0,setup_slack_ns,0.907909
sfsched-low-power-b0,synth_cells,32898
sfsched-low-power-b0,timed_endpoints,68881
sfsched-low-power-b0,wire_length_um,2.26576e+06
