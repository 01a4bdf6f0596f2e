name,figure,value
tusker_cge,bench_caliper_cycles,537
tusker_cge,bench_first_tile_cycles,530
tusker_cge,bench_mbist_cycles,11786
tusker_cge,bench_mbist_end_ns,680694
tusker_cge,bench_mbist_start_ns,580395
tusker_cge,bench_refit_calipers,8
tusker_cge,bench_refit_cycles,224
tusker_cge,cell_area_um2,983432
tusker_cge,core_area_um2,2.78421e+06
tusker_cge,die_area_um2,2.99494e+06
tusker_cge,excepted_endpoints,28791
tusker_cge,exceptions,15
tusker_cge,hold_slack_ns,0.069903
tusker_cge,max_delays_ns,8.51
tusker_cge,period_ns,8.51
tusker_cge,power_mw,27.3304
tusker_cge,refit_overhead_cycles,32
tusker_cge,setup_slack_ns,1.29819
tusker_cge,synth_cells,38553
tusker_cge,timed_endpoints,67085
tusker_cge,wire_length_um,3.52108e+06
tusker_cge-c117,bench_caliper_cycles,537
tusker_cge-c117,bench_first_tile_cycles,530
tusker_cge-c117,bench_mbist_cycles,11786
tusker_cge-c117,bench_mbist_end_ns,680694
tusker_cge-c117,bench_mbist_start_ns,580395
tusker_cge-c117,bench_refit_calipers,8
tusker_cge-c117,bench_refit_cycles,224
tusker_cge-c117,cell_area_um2,994035
tusker_cge-c117,core_area_um2,2.3461e+06
tusker_cge-c117,die_area_um2,2.54561e+06
tusker_cge-c117,die_aspect,1.6
tusker_cge-c117,excepted_endpoints,28791
tusker_cge-c117,exceptions,15
tusker_cge-c117,hold_slack_ns,0.082017
tusker_cge-c117,max_delays_ns,8.51
tusker_cge-c117,period_ns,8.51
tusker_cge-c117,power_mw,26.6792
tusker_cge-c117,refit_overhead_cycles,32
tusker_cge-c117,setup_slack_ns,1.28128
tusker_cge-c117,synth_cells,38553
tusker_cge-c117,timed_endpoints,67085
tusker_cge-c117,wire_length_um,3.31215e+06
tusker_cge-c135,bench_caliper_cycles,537
tusker_cge-c135,bench_first_tile_cycles,530
tusker_cge-c135,bench_mbist_cycles,11786
tusker_cge-c135,bench_mbist_end_ns,611051
tusker_cge-c135,bench_mbist_start_ns,523835
tusker_cge-c135,bench_refit_calipers,8
tusker_cge-c135,bench_refit_cycles,224
tusker_cge-c135,cell_area_um2,994035
tusker_cge-c135,core_area_um2,2.3461e+06
tusker_cge-c135,die_area_um2,2.54561e+06
tusker_cge-c135,die_aspect,1.6
tusker_cge-c135,excepted_endpoints,28791
tusker_cge-c135,exceptions,15
tusker_cge-c135,hold_slack_ns,0.082017
tusker_cge-c135,max_delays_ns,7.4
tusker_cge-c135,period_ns,7.4
tusker_cge-c135,power_mw,30.0658
tusker_cge-c135,refit_overhead_cycles,32
tusker_cge-c135,setup_slack_ns,0.171276
tusker_cge-c135,synth_cells,38553
tusker_cge-c135,timed_endpoints,67085
tusker_cge-c135,wire_length_um,3.31215e+06
tusker_cge-f135,bench_caliper_cycles,537
tusker_cge-f135,bench_first_tile_cycles,530
tusker_cge-f135,bench_mbist_cycles,11786
tusker_cge-f135,bench_mbist_end_ns,611051
tusker_cge-f135,bench_mbist_start_ns,523835
tusker_cge-f135,bench_refit_calipers,8
tusker_cge-f135,bench_refit_cycles,224
tusker_cge-f135,cell_area_um2,983432
tusker_cge-f135,core_area_um2,2.78421e+06
tusker_cge-f135,die_area_um2,2.99494e+06
tusker_cge-f135,excepted_endpoints,28791
tusker_cge-f135,exceptions,15
tusker_cge-f135,hold_slack_ns,0.069903
tusker_cge-f135,max_delays_ns,7.4
tusker_cge-f135,period_ns,7.4
tusker_cge-f135,power_mw,30.8007
tusker_cge-f135,refit_overhead_cycles,32
tusker_cge-f135,setup_slack_ns,0.188186
tusker_cge-f135,synth_cells,38553
tusker_cge-f135,timed_endpoints,67085
tusker_cge-f135,wire_length_um,3.52108e+06
