# Lane partition, scan shift

# shift clock, 20 MHz
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test pins
# Shift holds scan enable and test mode high, which opens every clock gate and selects the
# scan data pin of every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# long-life grade
source flow/common/long_life.tcl

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, 40% of the shift period outside the lane
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports, held by the spine's own scan flops during shift
set spine_inputs [get_ports {rst_n lane_id* cmd_* init_* ld_word* inj_*}]
set_input_delay {*}$outside -max 20.0 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set spine_outputs [get_ports {chk_* cm_* res_* ecc_*}]
set_output_delay {*}$outside -max 20.0 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs
