# Unit top level, scan shift

# shift clock, 20 MHz
# Test mode holds the configuration clock gate open, so clk reaches every register and
# clk_cfg needs no clock of its own.
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test pins
# Shift holds scan enable and test mode high, which opens every clock gate, bypasses the
# reset synchronizers and selects the scan data pin of every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# resets
# With the synchronizers bypassed the reset pins reach the logic directly, so both stay
# released for the whole shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# long-life grade
source flow/common/long_life.tcl

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, 40% of the shift period outside the unit
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan chains
set_input_delay {*}$core -max 20.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 20.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# functional ports, held still by the tester during shift
set functional_inputs [get_ports {cfg_phase disp_valid disp_instr* disp_rs1* disp_rs2* sres_ready
  mem_awready mem_wready mem_bvalid mem_bresp* mem_arready mem_rvalid mem_rdata* mem_rresp*
  mem_rlast mem_ruser* csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready
  csr_arvalid csr_araddr* csr_rready}]
set functional_outputs [get_ports {irq disp_ready sres_valid sres_data* mem_awvalid mem_awaddr*
  mem_awlen* mem_awsize* mem_wvalid mem_wdata* mem_wstrb* mem_wlast mem_wuser* mem_bready
  mem_arvalid mem_araddr* mem_arlen* mem_arsize* mem_rready csr_awready csr_wready csr_bvalid
  csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp*}]
set_input_delay {*}$core -max 20.0 $functional_inputs
set_input_delay {*}$core -min 0.0 $functional_inputs
set_output_delay {*}$core -max 20.0 $functional_outputs
set_output_delay {*}$core -min 0.0 $functional_outputs
