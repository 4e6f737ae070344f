# Knotweed-VPU lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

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

# Scan shift, 20 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.23]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at 52% utilization of the final layout: 393,607 um2 of cells over the core
# less the four banks and their 10 um halos, with 2% for rounding to the site and row grid
[[goal]]
figure = "die_area_um2"
max = 1140000

# Workload power at the typical corner: release 2.0 spends about 11% less than the
# first releases' 39.4 mW
[[goal]]
figure = "power_mw"
max = 35.0
