name,figure,value
tcu,bench_cycles,13504
tcu,bench_entries_per_cycle,0.998
tcu,bench_window_end_ns,9825.7
tcu,bench_window_start_ns,1245
tcu,cell_area_um2,10062.5
tcu,core_area_um2,46283.6
tcu,die_area_um2,49559.1
tcu,excepted_endpoints,0
tcu,exceptions,2
tcu,hold_slack_ns,0.002275
tcu,period_ns,0.889
tcu,power_mw,134.716
tcu,setup_slack_ns,0.004001
tcu,synth_cells,58129
tcu,timed_endpoints,52898
tcu,wire_length_um,757488
