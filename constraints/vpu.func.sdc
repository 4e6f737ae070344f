# Unit top level, functional mode

# core clock
create_clock -name clk -period 7.518 [get_ports clk]

# configuration clock
# The configuration clock gate passes every second clk pulse, as chosen by the registered
# cfg_phase, so clk_cfg rises on clk's edges 1 and 5 and falls on edge 2. The gate is the
# kit's integrated clock gate, whose output has arcs from its clock pin alone, so the
# generated clock's latency follows the clock path and never the enable's register.
create_generated_clock -name clk_cfg -source [get_ports clk] -edges {1 2 5} [get_pins u_cfg_gate.u_gate/GCLK]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test pins
# Scan shift is a mode of its own, so both test pins are held inactive here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# long-life grade
source flow/common/long_life.tcl

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival clk_cfg]

# memory port
set memory_inputs [get_ports {mem_awready mem_wready mem_bvalid mem_bresp* mem_arready
  mem_rvalid mem_rdata* mem_rresp* mem_rlast mem_ruser*}]
set memory_outputs [get_ports {mem_awvalid mem_awaddr* mem_awlen* mem_awsize* mem_wvalid
  mem_wdata* mem_wstrb* mem_wlast mem_wuser* mem_bready mem_arvalid mem_araddr* mem_arlen*
  mem_arsize* mem_rready}]
set_input_delay {*}$core -max 3.8 $memory_inputs
set_input_delay {*}$core -min 0.0 $memory_inputs
set_output_delay {*}$core -max 3.8 $memory_outputs
set_output_delay {*}$core -min 0.0 $memory_outputs

# dispatch and scalar return
set dispatch_inputs [get_ports {disp_valid disp_instr* disp_rs1* disp_rs2* sres_ready}]
set dispatch_outputs [get_ports {disp_ready sres_valid sres_data*}]
set_input_delay {*}$core -max 3.4 $dispatch_inputs
set_input_delay {*}$core -min 0.0 $dispatch_inputs
set_output_delay {*}$core -max 3.4 $dispatch_outputs
set_output_delay {*}$core -min 0.0 $dispatch_outputs

# interrupt and configuration phase, on clk
set_output_delay {*}$core -max 2.8 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]
set_input_delay {*}$core -max 6.0 [get_ports cfg_phase]
set_input_delay {*}$core -min 0.0 [get_ports cfg_phase]

# configuration port, on clk_cfg
set config_inputs [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready
  csr_arvalid csr_araddr* csr_rready}]
set config_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid
  csr_rdata* csr_rresp*}]
set_input_delay {*}$config -max 6.0 $config_inputs
set_input_delay {*}$config -min 0.0 $config_inputs
set_output_delay {*}$config -max 6.0 $config_outputs
set_output_delay {*}$config -min 0.0 $config_outputs

# scan chains, idle in this mode
set_input_delay {*}$core -max 3.8 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.8 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# resets
# Both resets come from outside with no timing to clk and each enters its own two-stage
# synchronizer. The bound keeps the way from pin to first stage within half a period, and
# hold has no meaning on an asynchronous edge.
set_max_delay -ignore_clock_latency 3.759 -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
