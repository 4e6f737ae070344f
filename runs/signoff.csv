name,figure,value
vpu_lane,bench_cycles,16982
vpu_lane,bench_load_results_per_cycle,4
vpu_lane,bench_results_per_cycle,4
vpu_lane,bench_scrub_sweep_cycles,16650
vpu_lane,cell_area_um2,393607
vpu_lane,core_area_um2,1.00812e+06
vpu_lane,die_area_um2,1.02644e+06
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,4
vpu_lane,hold_slack_ns,0.032955
vpu_lane,period_ns,7.518
vpu_lane,power_mw,38.2625
vpu_lane,setup_slack_ns,0.102276
vpu_lane,synth_cells,19346
vpu_lane,timed_endpoints,12460
vpu_lane,wire_length_um,1.63598e+06
