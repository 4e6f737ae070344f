# Lane partition, functional mode

# core clock
create_clock -name clk -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test pins
# Scan shift is a mode of its own, so both test pins are held inactive here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# long-life grade
source flow/common/long_life.tcl

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# The spine drives and captures every lane port from a register at its own pin, across about
# 2.1 mm of buffered channel wire (2.1 ns). With 0.8 ns for the spine's register and pin buffer
# and 1.1 ns kept for skew between the levels, 4.0 ns of the 7.29 ns left after uncertainty
# lie outside the lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# commands, load data and injection from the spine
set spine_inputs [get_ports {rst_n lane_id* cmd_* init_* ld_word* inj_*}]
set_input_delay {*}$outside -max 4.0 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

# check, commit, results and error reports to the spine
set spine_outputs [get_ports {chk_* cm_* res_* ecc_*}]
set_output_delay {*}$outside -max 4.0 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# scan chains, idle in this mode
set_input_delay {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
