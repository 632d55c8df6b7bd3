name,figure,value
kmc_engine,bench_bist_cycles,2561
kmc_engine,bench_cycles_per_read,43
kmc_engine,bench_steady_from_ns,84580
kmc_engine,bench_steady_to_ns,88391
kmc_engine,bench_walkbank_cycles_per_read,49
kmc_engine,cell_area_um2,6440.61
kmc_engine,core_area_um2,30337
kmc_engine,die_area_um2,31904.4
kmc_engine,excepted_endpoints,3256
kmc_engine,exceptions,21
kmc_engine,hold_slack_ns,0.012124
kmc_engine,max_delays_ns,11
kmc_engine,period_ns,1
kmc_engine,power_mw,35.2525
kmc_engine,setup_slack_ns,0.044785
kmc_engine,synth_cells,35949
kmc_engine,timed_endpoints,77433
kmc_engine,wire_length_um,331680
