name,figure,value
kmc_engine,bench_bist_cycles,2561
kmc_engine,bench_cycles_per_read,43
kmc_engine,bench_peak_from_ns,100400
kmc_engine,bench_peak_probe_share,89
kmc_engine,bench_peak_to_ns,107017
kmc_engine,bench_peak_walk_share,52
kmc_engine,bench_steady_from_ns,84510
kmc_engine,bench_steady_to_ns,87979
kmc_engine,bench_walkbank_cycles_per_read,49
kmc_engine,cell_area_um2,6415.87
kmc_engine,core_area_um2,24572.8
kmc_engine,die_area_um2,25985.5
kmc_engine,excepted_endpoints,3256
kmc_engine,exceptions,21
kmc_engine,hold_slack_ns,0.012252
kmc_engine,max_delays_ns,10.909
kmc_engine,period_ns,0.909
kmc_engine,power_mw,37.9863
kmc_engine,setup_slack_ns,0.034704
kmc_engine,synth_cells,36488
kmc_engine,timed_endpoints,77814
kmc_engine,wire_length_um,353487
kmc_engine_eco,bench_bist_cycles,2561
kmc_engine_eco,bench_cycles_per_read,43
kmc_engine_eco,bench_peak_from_ns,100517
kmc_engine_eco,bench_peak_probe_share,88
kmc_engine_eco,bench_peak_to_ns,107144
kmc_engine_eco,bench_peak_walk_share,52
kmc_engine_eco,bench_steady_from_ns,84630
kmc_engine_eco,bench_steady_to_ns,88098
kmc_engine_eco,bench_walkbank_cycles_per_read,49
kmc_engine_eco,cell_area_um2,6431.52
kmc_engine_eco,cells_changed,354
kmc_engine_eco,core_area_um2,24572.8
kmc_engine_eco,die_area_um2,25985.5
kmc_engine_eco,excepted_endpoints,3256
kmc_engine_eco,exceptions,21
kmc_engine_eco,hold_slack_ns,0.012252
kmc_engine_eco,max_delays_ns,10.909
kmc_engine_eco,period_ns,0.909
kmc_engine_eco,power_mw,38.0061
kmc_engine_eco,setup_slack_ns,0.015328
kmc_engine_eco,synth_cells,36596
kmc_engine_eco,timed_endpoints,77918
kmc_engine_eco,wire_length_um,361498
