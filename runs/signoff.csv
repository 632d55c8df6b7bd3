name,figure,value
kmc_engine,bench_bist_cycles,2561
kmc_engine,bench_cycles_per_read,43
kmc_engine,bench_peak_from_ns,100517
kmc_engine,bench_peak_probe_share,90
kmc_engine,bench_peak_to_ns,107122
kmc_engine,bench_peak_walk_share,52
kmc_engine,bench_steady_from_ns,84630
kmc_engine,bench_steady_to_ns,88098
kmc_engine,bench_turns_cycles_per_read,36
kmc_engine,bench_walkbank_cycles_per_read,49
kmc_engine,cell_area_um2,6361.06
kmc_engine,core_area_um2,24572.8
kmc_engine,die_area_um2,25985.5
kmc_engine,excepted_endpoints,3268
kmc_engine,exceptions,21
kmc_engine,hold_slack_ns,0.012296
kmc_engine,max_delays_ns,10.909
kmc_engine,period_ns,0.909
kmc_engine,power_mw,37.9938
kmc_engine,setup_slack_ns,0.03895
kmc_engine,synth_cells,36342
kmc_engine,timed_endpoints,77932
kmc_engine,wire_length_um,354095
