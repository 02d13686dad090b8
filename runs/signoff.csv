name,figure,value
dddc-base,bench_clean_latency_cycles,4
dddc-base,bench_corrected_latency_cycles,10
dddc-base,bench_cycles,5476
dddc-base,bench_fabric_write_lines_per_kcycle,745
dddc-base,bench_read_lines_per_kcycle,1000
dddc-base,bench_write_lines_per_kcycle,999
dddc-base,cell_area_um2,17130.6
dddc-base,core_area_um2,59403.9
dddc-base,die_area_um2,60500
dddc-base,excepted_endpoints,3342
dddc-base,exceptions,21
dddc-base,hold_slack_ns,0.004491
dddc-base,max_delays_ns,10.889
dddc-base,period_ns,0.889
dddc-base,power_mw,114.127
dddc-base,setup_slack_ns,0.026899
dddc-base,synth_cells,83588
dddc-base,timed_endpoints,100053
dddc-base,wire_length_um,1.18465e+06
