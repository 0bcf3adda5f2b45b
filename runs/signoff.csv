name,figure,value
sf_slice,bench_hit_latency_cycles,8
sf_slice,bench_idle_from_ns,2029.1
sf_slice,bench_idle_to_ns,5143.9
sf_slice,bench_load_from_ns,2092.8
sf_slice,bench_load_to_ns,6831.6
sf_slice,bench_requests_per_cycle,0.5
sf_slice,cell_area_um2,9200.32
sf_slice,core_area_um2,76411.8
sf_slice,die_area_um2,76411.8
sf_slice,excepted_endpoints,2958
sf_slice,exceptions,12
sf_slice,hold_slack_ns,0.010353
sf_slice,max_delays_ns,12.193
sf_slice,period_ns,0.943
sf_slice,power_mw,120.265
sf_slice,setup_slack_ns,0.102909
sf_slice,synth_cells,35559
sf_slice,timed_endpoints,43730
sf_slice,wire_length_um,730836
sf_slice_eco,bench_hit_latency_cycles,8
sf_slice_eco,bench_idle_from_ns,2029.1
sf_slice_eco,bench_idle_to_ns,5143.9
sf_slice_eco,bench_load_from_ns,2092.8
sf_slice_eco,bench_load_to_ns,6831.6
sf_slice_eco,bench_requests_per_cycle,0.5
sf_slice_eco,cell_area_um2,9200.32
sf_slice_eco,core_area_um2,76411.8
sf_slice_eco,die_area_um2,76411.8
sf_slice_eco,excepted_endpoints,2958
sf_slice_eco,exceptions,12
sf_slice_eco,hold_slack_ns,0.009783
sf_slice_eco,max_delays_ns,12.193
sf_slice_eco,period_ns,0.943
sf_slice_eco,power_mw,120.472
sf_slice_eco,setup_slack_ns,0.076853
sf_slice_eco,synth_cells,35559
sf_slice_eco,timed_endpoints,43730
sf_slice_eco,wire_length_um,730836
sf_slice_fast,bench_hit_latency_cycles,8
sf_slice_fast,bench_idle_from_ns,1801.6
sf_slice_fast,bench_idle_to_ns,4553.6
sf_slice_fast,bench_load_from_ns,1854.1
sf_slice_fast,bench_load_to_ns,6030.3
sf_slice_fast,bench_requests_per_cycle,0.5
sf_slice_fast,cell_area_um2,9532.11
sf_slice_fast,core_area_um2,76411.8
sf_slice_fast,die_area_um2,76411.8
sf_slice_fast,excepted_endpoints,3004
sf_slice_fast,exceptions,12
sf_slice_fast,hold_slack_ns,0.012438
sf_slice_fast,max_delays_ns,12.083
sf_slice_fast,period_ns,0.833
sf_slice_fast,power_mw,138.252
sf_slice_fast,setup_slack_ns,0.048703
sf_slice_fast,synth_cells,35739
sf_slice_fast,timed_endpoints,43849
sf_slice_fast,wire_length_um,734263
sf_slice_fastfix,bench_hit_latency_cycles,8
sf_slice_fastfix,bench_idle_from_ns,1801.6
sf_slice_fastfix,bench_idle_to_ns,4553.6
sf_slice_fastfix,bench_load_from_ns,1854.1
sf_slice_fastfix,bench_load_to_ns,6030.3
sf_slice_fastfix,bench_requests_per_cycle,0.5
sf_slice_fastfix,cell_area_um2,9659.51
sf_slice_fastfix,core_area_um2,76411.8
sf_slice_fastfix,die_area_um2,76411.8
sf_slice_fastfix,excepted_endpoints,3006
sf_slice_fastfix,exceptions,12
sf_slice_fastfix,hold_slack_ns,0.005857
sf_slice_fastfix,max_delays_ns,12.083
sf_slice_fastfix,period_ns,0.833
sf_slice_fastfix,power_mw,138.889
sf_slice_fastfix,setup_slack_ns,0.028942
sf_slice_fastfix,synth_cells,35000
sf_slice_fastfix,timed_endpoints,44115
sf_slice_fastfix,wire_length_um,743850
sf_slice_fix,bench_hit_latency_cycles,8
sf_slice_fix,bench_idle_from_ns,2029.1
sf_slice_fix,bench_idle_to_ns,5143.9
sf_slice_fix,bench_load_from_ns,2092.8
sf_slice_fix,bench_load_to_ns,6831.6
sf_slice_fix,bench_requests_per_cycle,0.5
sf_slice_fix,cell_area_um2,9235.21
sf_slice_fix,core_area_um2,76411.8
sf_slice_fix,die_area_um2,76411.8
sf_slice_fix,excepted_endpoints,3000
sf_slice_fix,exceptions,12
sf_slice_fix,hold_slack_ns,0.002743
sf_slice_fix,max_delays_ns,12.193
sf_slice_fix,period_ns,0.943
sf_slice_fix,power_mw,120.615
sf_slice_fix,setup_slack_ns,0.02085
sf_slice_fix,synth_cells,35566
sf_slice_fix,timed_endpoints,43942
sf_slice_fix,wire_length_um,743562
sf_slice_func_eco,bench_hit_latency_cycles,8
sf_slice_func_eco,bench_idle_from_ns,2029.1
sf_slice_func_eco,bench_idle_to_ns,5143.9
sf_slice_func_eco,bench_load_from_ns,2092.8
sf_slice_func_eco,bench_load_to_ns,6831.6
sf_slice_func_eco,bench_requests_per_cycle,0.5
sf_slice_func_eco,cell_area_um2,9220
sf_slice_func_eco,core_area_um2,76411.8
sf_slice_func_eco,die_area_um2,76411.8
sf_slice_func_eco,excepted_endpoints,3000
sf_slice_func_eco,exceptions,12
sf_slice_func_eco,hold_slack_ns,0.002588
sf_slice_func_eco,max_delays_ns,12.193
sf_slice_func_eco,period_ns,0.943
sf_slice_func_eco,power_mw,120.54
sf_slice_func_eco,setup_slack_ns,0.020716
sf_slice_func_eco,synth_cells,35685
sf_slice_func_eco,timed_endpoints,43846
sf_slice_func_eco,wire_length_um,740269
sf_slice_metal_eco,bench_hit_latency_cycles,8
sf_slice_metal_eco,bench_idle_from_ns,1801.6
sf_slice_metal_eco,bench_idle_to_ns,4553.6
sf_slice_metal_eco,bench_load_from_ns,1854.1
sf_slice_metal_eco,bench_load_to_ns,6030.3
sf_slice_metal_eco,bench_requests_per_cycle,0.5
sf_slice_metal_eco,cell_area_um2,9636.27
sf_slice_metal_eco,core_area_um2,76411.8
sf_slice_metal_eco,die_area_um2,76411.8
sf_slice_metal_eco,excepted_endpoints,3006
sf_slice_metal_eco,exceptions,12
sf_slice_metal_eco,hold_slack_ns,0.01283
sf_slice_metal_eco,max_delays_ns,12.083
sf_slice_metal_eco,period_ns,0.833
sf_slice_metal_eco,power_mw,138.811
sf_slice_metal_eco,setup_slack_ns,0.038153
sf_slice_metal_eco,synth_cells,35558
sf_slice_metal_eco,timed_endpoints,44019
sf_slice_metal_eco,wire_length_um,738407
sf_slice_spare,bench_hit_latency_cycles,8
sf_slice_spare,bench_idle_from_ns,1801.6
sf_slice_spare,bench_idle_to_ns,4553.6
sf_slice_spare,bench_load_from_ns,1854.1
sf_slice_spare,bench_load_to_ns,6030.3
sf_slice_spare,bench_requests_per_cycle,0.5
sf_slice_spare,cell_area_um2,9636.27
sf_slice_spare,core_area_um2,76411.8
sf_slice_spare,die_area_um2,76411.8
sf_slice_spare,excepted_endpoints,3004
sf_slice_spare,exceptions,12
sf_slice_spare,hold_slack_ns,0.01283
sf_slice_spare,max_delays_ns,12.083
sf_slice_spare,period_ns,0.833
sf_slice_spare,power_mw,138.803
sf_slice_spare,setup_slack_ns,0.038272
sf_slice_spare,synth_cells,35739
sf_slice_spare,timed_endpoints,44017
sf_slice_spare,wire_length_um,736208
