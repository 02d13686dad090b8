name,figure,value
dddc-1.0-base,bench_clean_latency_cycles,4
dddc-1.0-base,bench_corrected_latency_cycles,10
dddc-1.0-base,bench_cycles,5476
dddc-1.0-base,bench_fabric_write_lines_per_kcycle,763
dddc-1.0-base,bench_read_lines_per_kcycle,1000
dddc-1.0-base,bench_write_lines_per_kcycle,1000
dddc-1.0-base,cell_area_um2,16846
dddc-1.0-base,core_area_um2,59403.9
dddc-1.0-base,die_area_um2,60500
dddc-1.0-base,excepted_endpoints,3342
dddc-1.0-base,exceptions,21
dddc-1.0-base,hold_slack_ns,0.006761
dddc-1.0-base,max_delays_ns,10.889
dddc-1.0-base,period_ns,0.889
dddc-1.0-base,power_mw,112.946
dddc-1.0-base,setup_slack_ns,0.023921
dddc-1.0-base,synth_cells,83256
dddc-1.0-base,timed_endpoints,99709
dddc-1.0-base,wire_length_um,1.1734e+06
dddc-1.0-strip,bench_clean_latency_cycles,4
dddc-1.0-strip,bench_corrected_latency_cycles,10
dddc-1.0-strip,bench_cycles,5476
dddc-1.0-strip,bench_fabric_write_lines_per_kcycle,763
dddc-1.0-strip,bench_read_lines_per_kcycle,1000
dddc-1.0-strip,bench_write_lines_per_kcycle,1000
dddc-1.0-strip,cell_area_um2,16997.8
dddc-1.0-strip,core_area_um2,56404.3
dddc-1.0-strip,die_area_um2,57475
dddc-1.0-strip,excepted_endpoints,3342
dddc-1.0-strip,exceptions,21
dddc-1.0-strip,hold_slack_ns,0.008543
dddc-1.0-strip,max_delays_ns,10.889
dddc-1.0-strip,period_ns,0.889
dddc-1.0-strip,power_mw,113.546
dddc-1.0-strip,setup_slack_ns,0.019898
dddc-1.0-strip,synth_cells,83256
dddc-1.0-strip,timed_endpoints,99709
dddc-1.0-strip,wire_length_um,1.14861e+06
dddc-1.1-base,bench_clean_latency_cycles,4
dddc-1.1-base,bench_corrected_latency_cycles,10
dddc-1.1-base,bench_cycles,5476
dddc-1.1-base,bench_fabric_write_lines_per_kcycle,763
dddc-1.1-base,bench_read_lines_per_kcycle,1000
dddc-1.1-base,bench_write_lines_per_kcycle,1000
dddc-1.1-base,cell_area_um2,16992.2
dddc-1.1-base,core_area_um2,59403.9
dddc-1.1-base,die_area_um2,60500
dddc-1.1-base,excepted_endpoints,3362
dddc-1.1-base,exceptions,21
dddc-1.1-base,hold_slack_ns,0.007527
dddc-1.1-base,max_delays_ns,10.889
dddc-1.1-base,period_ns,0.889
dddc-1.1-base,power_mw,112.956
dddc-1.1-base,setup_slack_ns,0.022523
dddc-1.1-base,synth_cells,83374
dddc-1.1-base,timed_endpoints,99749
dddc-1.1-base,wire_length_um,1.17815e+06
dddc-1.1-strip,bench_clean_latency_cycles,4
dddc-1.1-strip,bench_corrected_latency_cycles,10
dddc-1.1-strip,bench_cycles,5476
dddc-1.1-strip,bench_fabric_write_lines_per_kcycle,763
dddc-1.1-strip,bench_read_lines_per_kcycle,1000
dddc-1.1-strip,bench_write_lines_per_kcycle,1000
dddc-1.1-strip,cell_area_um2,17146.5
dddc-1.1-strip,core_area_um2,56404.3
dddc-1.1-strip,die_area_um2,57475
dddc-1.1-strip,excepted_endpoints,3362
dddc-1.1-strip,exceptions,21
dddc-1.1-strip,hold_slack_ns,0.008545
dddc-1.1-strip,max_delays_ns,10.889
dddc-1.1-strip,period_ns,0.889
dddc-1.1-strip,power_mw,113.56
dddc-1.1-strip,setup_slack_ns,0.022512
dddc-1.1-strip,synth_cells,83374
dddc-1.1-strip,timed_endpoints,99749
dddc-1.1-strip,wire_length_um,1.1539e+06
dddc-1.2-base,bench_clean_latency_cycles,4
dddc-1.2-base,bench_corrected_latency_cycles,10
dddc-1.2-base,bench_cycles,5476
dddc-1.2-base,bench_fabric_write_lines_per_kcycle,763
dddc-1.2-base,bench_read_lines_per_kcycle,1000
dddc-1.2-base,bench_write_lines_per_kcycle,1000
dddc-1.2-base,cell_area_um2,16992.2
dddc-1.2-base,core_area_um2,59403.9
dddc-1.2-base,die_area_um2,60500
dddc-1.2-base,excepted_endpoints,3364
dddc-1.2-base,exceptions,21
dddc-1.2-base,hold_slack_ns,0.007531
dddc-1.2-base,max_delays_ns,10.889
dddc-1.2-base,period_ns,0.889
dddc-1.2-base,power_mw,112.96
dddc-1.2-base,setup_slack_ns,0.025097
dddc-1.2-base,synth_cells,83385
dddc-1.2-base,timed_endpoints,99753
dddc-1.2-base,wire_length_um,1.17847e+06
dddc-1.2-strip,bench_clean_latency_cycles,4
dddc-1.2-strip,bench_corrected_latency_cycles,10
dddc-1.2-strip,bench_cycles,5476
dddc-1.2-strip,bench_fabric_write_lines_per_kcycle,763
dddc-1.2-strip,bench_read_lines_per_kcycle,1000
dddc-1.2-strip,bench_write_lines_per_kcycle,1000
dddc-1.2-strip,cell_area_um2,17146.5
dddc-1.2-strip,core_area_um2,56404.3
dddc-1.2-strip,die_area_um2,57475
dddc-1.2-strip,excepted_endpoints,3364
dddc-1.2-strip,exceptions,21
dddc-1.2-strip,hold_slack_ns,0.008545
dddc-1.2-strip,max_delays_ns,10.889
dddc-1.2-strip,period_ns,0.889
dddc-1.2-strip,power_mw,113.563
dddc-1.2-strip,setup_slack_ns,0.020662
dddc-1.2-strip,synth_cells,83385
dddc-1.2-strip,timed_endpoints,99753
dddc-1.2-strip,wire_length_um,1.15417e+06
dddc-2.0-base,bench_clean_latency_cycles,4
dddc-2.0-base,bench_corrected_latency_cycles,10
dddc-2.0-base,bench_cycles,5476
dddc-2.0-base,bench_fabric_write_lines_per_kcycle,763
dddc-2.0-base,bench_read_lines_per_kcycle,1000
dddc-2.0-base,bench_write_lines_per_kcycle,1000
dddc-2.0-base,cell_area_um2,16628.7
dddc-2.0-base,core_area_um2,59403.9
dddc-2.0-base,die_area_um2,60500
dddc-2.0-base,excepted_endpoints,3365
dddc-2.0-base,exceptions,21
dddc-2.0-base,hold_slack_ns,0.009126
dddc-2.0-base,max_delays_ns,15.778
dddc-2.0-base,period_ns,0.889
dddc-2.0-base,power_mw,105.777
dddc-2.0-base,setup_slack_ns,0.029554
dddc-2.0-base,synth_cells,77988
dddc-2.0-base,timed_endpoints,102865
dddc-2.0-base,wire_length_um,1.16162e+06
dddc-2.0-strip,bench_clean_latency_cycles,4
dddc-2.0-strip,bench_corrected_latency_cycles,10
dddc-2.0-strip,bench_cycles,5476
dddc-2.0-strip,bench_fabric_write_lines_per_kcycle,763
dddc-2.0-strip,bench_read_lines_per_kcycle,1000
dddc-2.0-strip,bench_write_lines_per_kcycle,1000
dddc-2.0-strip,cell_area_um2,16675.4
dddc-2.0-strip,core_area_um2,56404.3
dddc-2.0-strip,die_area_um2,57475
dddc-2.0-strip,excepted_endpoints,3365
dddc-2.0-strip,exceptions,21
dddc-2.0-strip,hold_slack_ns,0.00913
dddc-2.0-strip,max_delays_ns,15.778
dddc-2.0-strip,period_ns,0.889
dddc-2.0-strip,power_mw,105.759
dddc-2.0-strip,setup_slack_ns,0.032987
dddc-2.0-strip,synth_cells,77988
dddc-2.0-strip,timed_endpoints,102865
dddc-2.0-strip,wire_length_um,1.14144e+06
