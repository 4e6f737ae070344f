# Unit top level, release 1.2: the correctable-error limit as an ECO on release 1.1
include = "signoff/vpu.limits.toml"
design = "designs/vpu_ce_limit.json"

[files]
synth = "build/vpu_ce_limit/synth.v"
def = "build/vpu_ce_limit/final.def"
gds = "build/vpu_ce_limit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "vpu_lane"
lef = "build/vpu_lane/views/vpu_lane.lef"
gds = "build/vpu_lane/final.gds"
lib = { slow = "build/vpu_lane/views/vpu_lane_slow.lib", typical = "build/vpu_lane/views/vpu_lane_typical.lib", fast = "build/vpu_lane/views/vpu_lane_fast.lib" }

# Scan ports, idle in the functional mode, on the memory port's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock and the asynchronous resets: driver only, the resets being bounded by a maximum delay
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

# Scan shift: 40% of the 50 ns period outside the unit
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "core and configuration resets from outside, each taken through its own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test pins of inferred clock gates are put in by the layout flow"

# The configuration slave answers every access with OKAY, as the interface specifies.
[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "the configuration slave has no error response: every access is answered OKAY"

# Address bits 1:0 select a byte of a word register and are ignored, and the read side
# counts each burst's beats itself and checks RLAST only by an assertion. CE_LIMIT holds
# every write data bit.
[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]", "mem_rlast"]
reason = "word addresses ignore their byte bits, and read bursts end by the unit's own beat count"

# Outline renewed in run 016 (runs/016-outline-52.rst): the die that the floorplan sizes
# for 51.5% utilization of the final layout
[[goal]]
figure = "die_width_um"
min = 3628.31
max = 3628.33

[[goal]]
figure = "die_height_um"
min = 1855.97
max = 1855.99


# The change is an ECO on release 1.1's routed top. The plan moves no placed cell, which
# the goal on cells_moved holds to; the removed cells are the released logic that the
# change leaves without a load, counted by the goal on cells_removed.
[frozen]
start = "build/vpu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["eco_clkbuf_leaf_*", "u_csr.ce_limit*", "u_csr.irq_status[4]*", "u_csr.irq_enable[4]*",
  "u_csr.u_slave.data_q[18]*", "u_csr.u_slave.data_q[19]*", "u_csr.u_slave.data_q[23]*",
  "u_csr.u_slave.data_q[25]*", "u_csr.u_slave.data_q[26]*", "u_csr.u_slave.data_q[27]*",
  "u_csr.u_slave.data_q[28]*", "u_csr.u_slave.data_q[29]*", "u_csr.u_slave.data_q[30]*",
  "u_csr.u_slave.data_q[31]*"]
reason = "the 44 new registers and the six leaf buffers that clock them join release 1.1's clock tree, which keeps every cell, place and sink of its own"

# Counts of the change, bounded as the ECO plan (doc/eco_ce_limit.rst, Counts) derives them
# from the netlist change: 1,469 cells derived, 6 leaf buffers, repair and diodes within
# 30% of the derived cells, 573 cells left without a load, no cell of release 1.1 moved,
# and half as many nets again as the stages change for the router's neighbours.
[[goal]]
figure = "cells_added"
max = 1916

[[goal]]
figure = "cells_removed"
max = 573

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3944

# IRQ_STATUS.CE_LIMIT set only past the limit: the compare without its +1, which the
# bench's limit of 1 and the proof of the compare each refuse
[[fault]]
name = "ce_limit_compare_above"
build = "sed -i -f tests/cases/ce_limit_compare_above.sed build/eco/ce_limit/src/rtl/top/vpu_csr.sv"
fails = "bench:run/test=ce_limit"

[[fault]]
name = "ce_limit_compare_above_proof"
build = "sed -i -f tests/cases/ce_limit_compare_above.sed build/eco/ce_limit/src/rtl/top/vpu_csr.sv"
command = "make eco-proof"
says = "LIMIT PROOF FAIL"

# A limit of zero judged like any other, so every corrected word raises the interrupt
[[fault]]
name = "ce_limit_zero_limit_sets"
build = "sed -i -f tests/cases/ce_limit_zero_limit_sets.sed build/eco/ce_limit/src/rtl/top/vpu_csr.sv"
fails = "bench:run/test=ce_limit"

# Chain 0 cut at a new register's scan input in the routed netlist
[[fault]]
name = "scan_cut_new_register"
build = "sed -i -f tests/cases/eco_scan_cut_new_register.sed build/vpu_ce_limit/final.v"
command = "make THREADS=1 own-check-vpu_ce_limit/scan_shift"
says = "SCAN SHIFT FAIL vpu"
needs = ["build/vpu_ce_limit/final.def", "build/vpu_ce_limit/final.v", "build/vpu_lane/final.v"]
