name,figure,value
dddc-base,bench_clean_latency_cycles,4
dddc-base,bench_corrected_latency_cycles,10
dddc-base,bench_cycles,5476
dddc-base,bench_fabric_write_lines_per_kcycle,763
dddc-base,bench_read_lines_per_kcycle,1000
dddc-base,bench_write_lines_per_kcycle,1000
dddc-base,cell_area_um2,16992.2
dddc-base,core_area_um2,59403.9
dddc-base,die_area_um2,60500
dddc-base,excepted_endpoints,3362
dddc-base,exceptions,21
dddc-base,hold_slack_ns,0.007527
dddc-base,max_delays_ns,10.889
dddc-base,period_ns,0.889
dddc-base,power_mw,112.956
dddc-base,setup_slack_ns,0.022523
dddc-base,synth_cells,83374
dddc-base,timed_endpoints,99749
dddc-base,wire_length_um,1.17815e+06
dddc-strip,bench_clean_latency_cycles,4
dddc-strip,bench_corrected_latency_cycles,10
dddc-strip,bench_cycles,5476
dddc-strip,bench_fabric_write_lines_per_kcycle,763
dddc-strip,bench_read_lines_per_kcycle,1000
dddc-strip,bench_write_lines_per_kcycle,1000
dddc-strip,cell_area_um2,17146.5
dddc-strip,core_area_um2,56404.3
dddc-strip,die_area_um2,57475
dddc-strip,excepted_endpoints,3362
dddc-strip,exceptions,21
dddc-strip,hold_slack_ns,0.008545
dddc-strip,max_delays_ns,10.889
dddc-strip,period_ns,0.889
dddc-strip,power_mw,113.56
dddc-strip,setup_slack_ns,0.022512
dddc-strip,synth_cells,83374
dddc-strip,timed_endpoints,99749
dddc-strip,wire_length_um,1.1539e+06
