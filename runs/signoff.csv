name,figure,value
las_part,bench_bist_from_ns,3038
las_part,bench_bist_to_ns,4909
las_part,bench_read_latency_cycles,8
las_part,bench_saturated_from_ns,1952
las_part,bench_saturated_to_ns,4042
las_part,bench_shift_from_ns,1408
las_part,bench_shift_to_ns,3898
las_part,bench_wave_pair_cycles,81
las_part,bench_wave_read_cycles,64
las_part,bench_wave_write_cycles,64
las_part,cell_area_um2,2481.81
las_part,core_area_um2,10271.3
las_part,die_area_um2,10501.3
las_part,excepted_endpoints,48
las_part,exceptions,11
las_part,hold_slack_ns,0.015004
las_part,max_delays_ns,4
las_part,period_ns,0.943
las_part,power_mw,56.6852
las_part,setup_slack_ns,0.036517
las_part,synth_cells,15266
las_part,timed_endpoints,20988
las_part,wire_length_um,202641
las_part-bist,bench_bist_from_ns,3038
las_part-bist,bench_bist_to_ns,4909
las_part-bist,bench_read_latency_cycles,8
las_part-bist,bench_saturated_from_ns,1952
las_part-bist,bench_saturated_to_ns,4042
las_part-bist,bench_shift_from_ns,1408
las_part-bist,bench_shift_to_ns,3898
las_part-bist,bench_wave_pair_cycles,81
las_part-bist,bench_wave_read_cycles,64
las_part-bist,bench_wave_write_cycles,64
las_part-bist,cell_area_um2,2481.81
las_part-bist,core_area_um2,10271.3
las_part-bist,die_area_um2,10501.3
las_part-bist,excepted_endpoints,48
las_part-bist,exceptions,11
las_part-bist,hold_slack_ns,0.015004
las_part-bist,max_delays_ns,4
las_part-bist,period_ns,0.943
las_part-bist,power_mw,55.4295
las_part-bist,setup_slack_ns,0.036517
las_part-bist,synth_cells,15266
las_part-bist,timed_endpoints,20988
las_part-bist,wire_length_um,202641
las_part-shift,bench_bist_from_ns,3038
las_part-shift,bench_bist_to_ns,4909
las_part-shift,bench_read_latency_cycles,8
las_part-shift,bench_saturated_from_ns,1952
las_part-shift,bench_saturated_to_ns,4042
las_part-shift,bench_shift_from_ns,1408
las_part-shift,bench_shift_to_ns,3898
las_part-shift,bench_wave_pair_cycles,81
las_part-shift,bench_wave_read_cycles,64
las_part-shift,bench_wave_write_cycles,64
las_part-shift,cell_area_um2,2481.81
las_part-shift,core_area_um2,10271.3
las_part-shift,die_area_um2,10501.3
las_part-shift,excepted_endpoints,48
las_part-shift,exceptions,11
las_part-shift,hold_slack_ns,0.015004
las_part-shift,max_delays_ns,4
las_part-shift,period_ns,0.943
las_part-shift,power_mw,28.6285
las_part-shift,setup_slack_ns,0.036517
las_part-shift,synth_cells,15266
las_part-shift,timed_endpoints,20988
las_part-shift,wire_length_um,202641
las_top,bench_bist_from_ns,3038
las_top,bench_bist_to_ns,4909
las_top,bench_read_latency_cycles,8
las_top,bench_saturated_from_ns,1952
las_top,bench_saturated_to_ns,4042
las_top,bench_shift_from_ns,1408
las_top,bench_shift_to_ns,3898
las_top,bench_wave_pair_cycles,81
las_top,bench_wave_read_cycles,64
las_top,bench_wave_write_cycles,64
las_top,cell_area_um2,5067.5
las_top,core_area_um2,20188.1
las_top,die_area_um2,63640.5
las_top,excepted_endpoints,968
las_top,exceptions,27
las_top,hold_slack_ns,0.014414
las_top,max_delays_ns,4.943
las_top,period_ns,0.943
las_top,power_mw,266.129
las_top,setup_slack_ns,0.0296
las_top,synth_cells,17104
las_top,timed_endpoints,46810
las_top,wire_length_um,602015
las_top-bist,power_mw,238.558
las_top-shift,power_mw,121.815
