name,figure,value
tusker_cge,bench_caliper_cycles,537
tusker_cge,bench_first_tile_cycles,530
tusker_cge,bench_mbist_cycles,11787
tusker_cge,bench_mbist_end_ns,680660
tusker_cge,bench_mbist_start_ns,580352
tusker_cge,bench_refit_calipers,8
tusker_cge,bench_refit_cycles,222
tusker_cge,cell_area_um2,998208
tusker_cge,core_area_um2,2.78421e+06
tusker_cge,die_area_um2,2.99494e+06
tusker_cge,excepted_endpoints,28713
tusker_cge,exceptions,15
tusker_cge,hold_slack_ns,0.093462
tusker_cge,max_delays_ns,8.51
tusker_cge,period_ns,8.51
tusker_cge,power_mw,27.1353
tusker_cge,refit_overhead_cycles,30
tusker_cge,setup_slack_ns,1.29934
tusker_cge,synth_cells,38265
tusker_cge,timed_endpoints,66907
tusker_cge,wire_length_um,3.48905e+06
tusker_cge-c117,bench_caliper_cycles,537
tusker_cge-c117,bench_first_tile_cycles,530
tusker_cge-c117,bench_mbist_cycles,11787
tusker_cge-c117,bench_mbist_end_ns,680660
tusker_cge-c117,bench_mbist_start_ns,580352
tusker_cge-c117,bench_refit_calipers,8
tusker_cge-c117,bench_refit_cycles,222
tusker_cge-c117,cell_area_um2,971370
tusker_cge-c117,core_area_um2,2.3461e+06
tusker_cge-c117,die_area_um2,2.54561e+06
tusker_cge-c117,die_aspect,1.6
tusker_cge-c117,excepted_endpoints,28713
tusker_cge-c117,exceptions,15
tusker_cge-c117,hold_slack_ns,0.07535
tusker_cge-c117,max_delays_ns,8.51
tusker_cge-c117,period_ns,8.51
tusker_cge-c117,power_mw,26.5061
tusker_cge-c117,refit_overhead_cycles,30
tusker_cge-c117,setup_slack_ns,1.28092
tusker_cge-c117,synth_cells,38265
tusker_cge-c117,timed_endpoints,66907
tusker_cge-c117,wire_length_um,3.30882e+06
tusker_cge-c135,bench_caliper_cycles,537
tusker_cge-c135,bench_first_tile_cycles,530
tusker_cge-c135,bench_mbist_cycles,11787
tusker_cge-c135,bench_mbist_end_ns,611051
tusker_cge-c135,bench_mbist_start_ns,523828
tusker_cge-c135,bench_refit_calipers,8
tusker_cge-c135,bench_refit_cycles,222
tusker_cge-c135,cell_area_um2,971370
tusker_cge-c135,core_area_um2,2.3461e+06
tusker_cge-c135,die_area_um2,2.54561e+06
tusker_cge-c135,die_aspect,1.6
tusker_cge-c135,excepted_endpoints,28713
tusker_cge-c135,exceptions,15
tusker_cge-c135,hold_slack_ns,0.07535
tusker_cge-c135,max_delays_ns,7.4
tusker_cge-c135,period_ns,7.4
tusker_cge-c135,power_mw,29.8607
tusker_cge-c135,refit_overhead_cycles,30
tusker_cge-c135,setup_slack_ns,0.170915
tusker_cge-c135,synth_cells,38265
tusker_cge-c135,timed_endpoints,66907
tusker_cge-c135,wire_length_um,3.30882e+06
tusker_cge-f135,bench_caliper_cycles,537
tusker_cge-f135,bench_first_tile_cycles,530
tusker_cge-f135,bench_mbist_cycles,11787
tusker_cge-f135,bench_mbist_end_ns,611051
tusker_cge-f135,bench_mbist_start_ns,523828
tusker_cge-f135,bench_refit_calipers,8
tusker_cge-f135,bench_refit_cycles,222
tusker_cge-f135,cell_area_um2,998208
tusker_cge-f135,core_area_um2,2.78421e+06
tusker_cge-f135,die_area_um2,2.99494e+06
tusker_cge-f135,excepted_endpoints,28713
tusker_cge-f135,exceptions,15
tusker_cge-f135,hold_slack_ns,0.093462
tusker_cge-f135,max_delays_ns,7.4
tusker_cge-f135,period_ns,7.4
tusker_cge-f135,power_mw,30.5769
tusker_cge-f135,refit_overhead_cycles,30
tusker_cge-f135,setup_slack_ns,0.189345
tusker_cge-f135,synth_cells,38265
tusker_cge-f135,timed_endpoints,66907
tusker_cge-f135,wire_length_um,3.48905e+06
