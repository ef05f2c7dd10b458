name,figure,value
piave_pec-peak,bench_grid_columns,16
piave_pec-peak,bench_power_from_ns,80333
piave_pec-peak,bench_power_to_ns,223443
piave_pec-peak,bench_stripe_cycles,8220
piave_pec-peak,bench_turnaround_cycles,29
piave_pec-peak,cell_area_um2,781660
piave_pec-peak,core_area_um2,3.60736e+06
piave_pec-peak,die_area_um2,3.9346e+06
piave_pec-peak,excepted_endpoints,27705
piave_pec-peak,exceptions,19
piave_pec-peak,hold_slack_ns,0.035109
piave_pec-peak,max_delays_ns,28.6
piave_pec-peak,period_ns,8.695
piave_pec-peak,power_mw,37.1733
piave_pec-peak,setup_slack_ns,0.056014
piave_pec-peak,stripe_period_slack_cycles,8
piave_pec-peak,synth_cells,31843
piave_pec-peak,timed_endpoints,63990
piave_pec-peak,turnaround_slack_cycles,7
piave_pec-peak,wire_length_um,3.11802e+06
piave_pec-shift,power_mw,30.0289
