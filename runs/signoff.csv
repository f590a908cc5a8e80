name,figure,value
iecc_check_cache,bench_cold_read_beats_per_cycle,0.887
iecc_check_cache,bench_cold_write_beats_per_cycle,0.88
iecc_check_cache,bench_cycles,1388
iecc_check_cache,bench_hit_latency_cycles,10
iecc_check_cache,bench_read_beats_per_cycle,0.995
iecc_check_cache,bench_workload_end_ns,5150
iecc_check_cache,bench_workload_start_ns,3762
iecc_check_cache,bench_write_beats_per_cycle,0.997
iecc_check_cache,cell_area_um2,12359.3
iecc_check_cache,core_area_um2,32515.2
iecc_check_cache,die_area_um2,36460.3
iecc_check_cache,excepted_endpoints,0
iecc_check_cache,exceptions,2
iecc_check_cache,hold_slack_ns,0.01122
iecc_check_cache,period_ns,1
iecc_check_cache,power_mw,96.731
iecc_check_cache,setup_slack_ns,0.035908
iecc_check_cache,synth_cells,56068
iecc_check_cache,timed_endpoints,79968
iecc_check_cache,wire_length_um,545973
iecc_slice,bench_cold_read_beats_per_cycle,0.887
iecc_slice,bench_cold_write_beats_per_cycle,0.88
iecc_slice,bench_cycles,1388
iecc_slice,bench_hit_latency_cycles,10
iecc_slice,bench_read_beats_per_cycle,0.995
iecc_slice,bench_workload_end_ns,5150
iecc_slice,bench_workload_start_ns,3762
iecc_slice,bench_write_beats_per_cycle,0.997
iecc_slice,cell_area_um2,9181.06
iecc_slice,core_area_um2,12313.7
iecc_slice,die_area_um2,12556
iecc_slice,excepted_endpoints,0
iecc_slice,exceptions,2
iecc_slice,hold_slack_ns,0.017073
iecc_slice,period_ns,1
iecc_slice,power_mw,21.1564
iecc_slice,setup_slack_ns,0.016293
iecc_slice,synth_cells,38146
iecc_slice,timed_endpoints,56492
iecc_slice,wire_length_um,347828
iecc_top,bench_cold_read_beats_per_cycle,0.887
iecc_top,bench_cold_write_beats_per_cycle,0.88
iecc_top,bench_cycles,1388
iecc_top,bench_hit_latency_cycles,10
iecc_top,bench_read_beats_per_cycle,0.995
iecc_top,bench_workload_end_ns,5150
iecc_top,bench_workload_start_ns,3762
iecc_top,bench_write_beats_per_cycle,0.997
iecc_top,cell_area_um2,5957.74
iecc_top,core_area_um2,114960
iecc_top,die_area_um2,115709
iecc_top,excepted_endpoints,96
iecc_top,exceptions,4
iecc_top,hold_slack_ns,0.014176
iecc_top,max_delays_ns,1
iecc_top,outline_aspect,1.50195
iecc_top,period_ns,1
iecc_top,power_mw,187.149
iecc_top,setup_slack_ns,0.030454
iecc_top,synth_cells,14919
iecc_top,timed_endpoints,30834
iecc_top,wire_length_um,783937
