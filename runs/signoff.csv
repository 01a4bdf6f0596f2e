name,figure,value
tusker_cge,bench_caliper_cycles,537
tusker_cge,bench_first_tile_cycles,530
tusker_cge,bench_refit_calipers,8
tusker_cge,bench_refit_cycles,218
tusker_cge,cell_area_um2,930530
tusker_cge,core_area_um2,2.78421e+06
tusker_cge,die_area_um2,2.99494e+06
tusker_cge,excepted_endpoints,26963
tusker_cge,exceptions,15
tusker_cge,hold_slack_ns,0.04473
tusker_cge,max_delays_ns,8.51
tusker_cge,period_ns,8.51
tusker_cge,power_mw,37.9911
tusker_cge,refit_overhead_cycles,26
tusker_cge,setup_slack_ns,0.790179
tusker_cge,synth_cells,36812
tusker_cge,timed_endpoints,63097
tusker_cge,wire_length_um,2.87464e+06
tusker_cge-eco1,bench_caliper_cycles,537
tusker_cge-eco1,bench_first_tile_cycles,530
tusker_cge-eco1,bench_mbist_cycles,11787
tusker_cge-eco1,bench_mbist_end_ns,574140
tusker_cge-eco1,bench_mbist_start_ns,473833
tusker_cge-eco1,bench_refit_calipers,8
tusker_cge-eco1,bench_refit_cycles,218
tusker_cge-eco1,cell_area_um2,988873
tusker_cge-eco1,core_area_um2,2.78421e+06
tusker_cge-eco1,die_area_um2,2.99494e+06
tusker_cge-eco1,excepted_endpoints,28027
tusker_cge-eco1,exceptions,15
tusker_cge-eco1,hold_slack_ns,0.046069
tusker_cge-eco1,max_delays_ns,8.51
tusker_cge-eco1,period_ns,8.51
tusker_cge-eco1,power_mw,40.1459
tusker_cge-eco1,refit_overhead_cycles,26
tusker_cge-eco1,setup_slack_ns,0.438911
tusker_cge-eco1,synth_cells,38097
tusker_cge-eco1,timed_endpoints,66633
tusker_cge-eco1,wire_length_um,3.55388e+06
tusker_cge-eco2,bench_caliper_cycles,537
tusker_cge-eco2,bench_first_tile_cycles,530
tusker_cge-eco2,bench_mbist_cycles,11787
tusker_cge-eco2,bench_mbist_end_ns,574140
tusker_cge-eco2,bench_mbist_start_ns,473833
tusker_cge-eco2,bench_refit_calipers,8
tusker_cge-eco2,bench_refit_cycles,218
tusker_cge-eco2,cell_area_um2,988873
tusker_cge-eco2,core_area_um2,2.78421e+06
tusker_cge-eco2,die_area_um2,2.99494e+06
tusker_cge-eco2,excepted_endpoints,28027
tusker_cge-eco2,exceptions,15
tusker_cge-eco2,hold_slack_ns,0.046516
tusker_cge-eco2,max_delays_ns,8.51
tusker_cge-eco2,period_ns,8.51
tusker_cge-eco2,power_mw,40.1477
tusker_cge-eco2,refit_overhead_cycles,26
tusker_cge-eco2,setup_slack_ns,0.438962
tusker_cge-eco2,synth_cells,38044
tusker_cge-eco2,timed_endpoints,66633
tusker_cge-eco2,wire_length_um,3.55697e+06
