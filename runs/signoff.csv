name,figure,value
pag,bench_cycles,3899
pag,bench_full_flush_latency,10
pag,bench_store_rate,2
pag,bench_workload_end_ns,2334.4
pag,bench_workload_start_ns,906.4
pag,cell_area_um2,23376.1
pag,core_area_um2,49336.3
pag,die_area_um2,50376.5
pag,excepted_endpoints,320
pag,exceptions,14
pag,hold_slack_ns,0.005656
pag,max_delays_ns,0.7
pag,period_ns,0.714
pag,power_mw,120.97
pag,setup_slack_ns,0.011706
pag,synth_cells,108656
pag,timed_endpoints,157186
pag,wire_length_um,1.61722e+06
