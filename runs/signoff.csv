name,figure,value
tusker_cge,bench_caliper_cycles,537
tusker_cge,bench_first_tile_cycles,530
tusker_cge,bench_refit_calipers,8
tusker_cge,bench_refit_cycles,218
tusker_cge,cell_area_um2,959466
tusker_cge,core_area_um2,2.78421e+06
tusker_cge,die_area_um2,2.99494e+06
tusker_cge,excepted_endpoints,26899
tusker_cge,exceptions,15
tusker_cge,hold_slack_ns,0.058827
tusker_cge,max_delays_ns,8.51
tusker_cge,period_ns,8.51
tusker_cge,power_mw,47.0994
tusker_cge,refit_overhead_cycles,26
tusker_cge,setup_slack_ns,0.482671
tusker_cge,synth_cells,39569
tusker_cge,timed_endpoints,62963
tusker_cge,wire_length_um,3.0462e+06
