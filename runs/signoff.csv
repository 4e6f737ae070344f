name,figure,value
vpu,bench_cycles,16982
vpu,bench_load_results_per_cycle,4
vpu,bench_replay_extra_cycles,12
vpu,bench_results_per_cycle,4
vpu,bench_scrub_sweep_cycles,16650
vpu,bench_stalled_load_sweeps,12
vpu,bench_stalled_store_sweeps,12
vpu,bench_stream_load_cycles,513
vpu,bench_stream_store_cycles,1267
vpu,bench_streamed_load_sweep_cycles,1028
vpu,bench_streamed_store_sweep_cycles,1032
vpu,cell_area_um2,864235
vpu,core_area_um2,1.95814e+06
vpu,die_area_um2,6.75495e+06
vpu,excepted_endpoints,8
vpu,exceptions,8
vpu,hold_slack_ns,0.107333
vpu,max_delays_ns,3.759
vpu,period_ns,7.518
vpu,power_mw,157.273
vpu,setup_slack_ns,0.020782
vpu,synth_cells,30208
vpu,timed_endpoints,35755
vpu,wire_length_um,3.95295e+06
vpu_ce_limit,bench_cycles,16982
vpu_ce_limit,bench_load_results_per_cycle,4
vpu_ce_limit,bench_replay_extra_cycles,12
vpu_ce_limit,bench_results_per_cycle,4
vpu_ce_limit,bench_scrub_sweep_cycles,16650
vpu_ce_limit,cell_area_um2,858482
vpu_ce_limit,core_area_um2,1.94238e+06
vpu_ce_limit,die_area_um2,6.73409e+06
vpu_ce_limit,excepted_endpoints,10
vpu_ce_limit,exceptions,8
vpu_ce_limit,hold_slack_ns,0.090023
vpu_ce_limit,max_delays_ns,3.759
vpu_ce_limit,period_ns,7.518
vpu_ce_limit,power_mw,188.866
vpu_ce_limit,setup_slack_ns,0.111085
vpu_ce_limit,synth_cells,29762
vpu_ce_limit,timed_endpoints,35708
vpu_ce_limit,wire_length_um,4.20564e+06
vpu_lane,bench_cycles,16982
vpu_lane,bench_load_results_per_cycle,4
vpu_lane,bench_replay_extra_cycles,12
vpu_lane,bench_results_per_cycle,4
vpu_lane,bench_scrub_sweep_cycles,16650
vpu_lane,bench_stream_load_cycles,513
vpu_lane,bench_stream_store_cycles,1267
vpu_lane,cell_area_um2,387423
vpu_lane,core_area_um2,1.10346e+06
vpu_lane,die_area_um2,1.12234e+06
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,4
vpu_lane,hold_slack_ns,0.008167
vpu_lane,period_ns,7.518
vpu_lane,power_mw,32.7183
vpu_lane,setup_slack_ns,0.257931
vpu_lane,synth_cells,19299
vpu_lane,timed_endpoints,12502
vpu_lane,wire_length_um,1.64511e+06
vpu_sweep_done,bench_cycles,16982
vpu_sweep_done,bench_load_results_per_cycle,4
vpu_sweep_done,bench_replay_extra_cycles,12
vpu_sweep_done,bench_results_per_cycle,4
vpu_sweep_done,bench_scrub_sweep_cycles,16650
vpu_sweep_done,cell_area_um2,863569
vpu_sweep_done,core_area_um2,1.95399e+06
vpu_sweep_done,die_area_um2,6.74066e+06
vpu_sweep_done,excepted_endpoints,8
vpu_sweep_done,exceptions,8
vpu_sweep_done,hold_slack_ns,0.10125
vpu_sweep_done,max_delays_ns,3.759
vpu_sweep_done,period_ns,7.518
vpu_sweep_done,power_mw,157.958
vpu_sweep_done,setup_slack_ns,0.090672
vpu_sweep_done,synth_cells,29548
vpu_sweep_done,timed_endpoints,35647
vpu_sweep_done,wire_length_um,4.06748e+06
