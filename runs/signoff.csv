name,figure,value
pag,bench_back_to_back_beats_per_cycle_1,0.558
pag,bench_back_to_back_beats_per_cycle_2,1
pag,bench_back_to_back_beats_per_cycle_3,1
pag,bench_back_to_back_beats_per_cycle_4,1
pag,bench_back_to_back_beats_per_cycle_mix,0.889
pag,bench_cycles,3893
pag,bench_full_flush_latency,10
pag,bench_store_rate,2
pag,bench_workload_end_ns,2334.4
pag,bench_workload_start_ns,906.4
pag,cell_area_um2,23122.3
pag,core_area_um2,49336.3
pag,die_area_um2,50376.5
pag,excepted_endpoints,320
pag,exceptions,16
pag,hold_slack_ns,0.004914
pag,max_delays_ns,0.7
pag,period_ns,0.714
pag,power_mw,119.999
pag,setup_slack_ns,0.014752
pag,synth_cells,108245
pag,timed_endpoints,152151
pag,wire_length_um,1.58867e+06
pag_eco,bench_cycles,3899
pag_eco,bench_full_flush_latency,10
pag_eco,bench_store_rate,2
pag_eco,bench_workload_end_ns,2334.4
pag_eco,bench_workload_start_ns,906.4
pag_eco,cell_area_um2,23380.1
pag_eco,core_area_um2,49336.3
pag_eco,die_area_um2,50376.5
pag_eco,excepted_endpoints,320
pag_eco,exceptions,16
pag_eco,hold_slack_ns,0.00566
pag_eco,max_delays_ns,0.7
pag_eco,period_ns,0.714
pag_eco,power_mw,120.978
pag_eco,setup_slack_ns,0.012151
pag_eco,synth_cells,108656
pag_eco,timed_endpoints,154913
pag_eco,wire_length_um,1.6186e+06
