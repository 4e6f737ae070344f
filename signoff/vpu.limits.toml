# Knotweed-VPU top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 1.2

# Core clock, 133 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

# Configuration clock, half the core clock
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.23]

# Scan shift, 20 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]
optional = true

# Memory port
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# Dispatch and scalar return
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sres_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# Configuration registers
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Configuration clock phase, on the core clock
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_results_per_cycle"
min = 4.0

[[goal]]
figure = "bench_scrub_sweep_cycles"
max = 20000

# Outline at 52% utilization of the final layout: lanes 4 x 393,607 um2 and spine
# 845,536 um2 of cells, each over its core less the macros and their 10 um halos,
# with 2% for rounding to the site and row grid
[[goal]]
figure = "die_area_um2"
max = 6800000

# Workload power at the typical corner, the lanes' own figures included: release 2.0
# spends about 11% less than release 1.2's 188.9 mW
[[goal]]
figure = "power_mw"
max = 168.0
