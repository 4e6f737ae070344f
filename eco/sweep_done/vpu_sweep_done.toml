# Unit top level, release 2.2: IRQ_STATUS.SWEEP_DONE as a metal-only ECO on release 2.1's routed top
include = "signoff/vpu.limits.toml"
design = "designs/vpu_sweep_done.json"

[files]
synth = "build/vpu_sweep_done/synth.v"
def = "build/vpu_sweep_done/final.def"
gds = "build/vpu_sweep_done/final.gds"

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

# Outline of release 2.1 (run 028), which the change keeps
[[goal]]
figure = "die_width_um"
min = 3624.47
max = 3624.49

[[goal]]
figure = "die_height_um"
min = 1859.75
max = 1859.77

# The change is a metal-only ECO on release 2.1's routed top: spares and tie cells of
# release 2.1 take new wires, and no cell is added, removed, moved or resized. The layers
# listed are held: the change touches Metal1 to Metal4 and Via1 to Via3 only (ECO plan,
# Routing).
[frozen]
start = "build/vpu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Metal5", "Via4", "TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "release 2.2 changes only wires and vias: 21 spare gates, 3 spare flops and the two tie cells of ID bit 0 take the change"

# Counts of the change, bounded as the ECO plan (Counts) sets them before the ECO: no
# cell changes, and the 57 nets that the change touches with as many again for the
# neighbours that the router shifts aside.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 114

# IRQ_STATUS.SWEEP_DONE never set: the set path of the patched RTL tied off
[[fault]]
name = "sweep_done_set_missing"
build = "sed -i -f tests/cases/sweep_done_set_missing.sed build/eco/sweep_done/src/rtl/top/vpu_csr.sv"
fails = "bench:run/test=ce_limit,then=sweep_done"

# IRQ_STATUS.CE_LIMIT set only past the limit, in the patched copy
[[fault]]
name = "ce_limit_compare_above"
build = "sed -i -f tests/cases/ce_limit_compare_above.sed build/eco/sweep_done/src/rtl/top/vpu_csr.sv"
fails = "bench:run/test=ce_limit,then=sweep_done"

# A spare flop that the change uses cut out of its scan chain in the routed netlist
# The check finds the lane's netlist beside the lane's DEF, so both go into the copy.
[[fault]]
name = "scan_cut_spare"
build = "sed -i -f tests/cases/eco_scan_cut_spare.sed build/vpu_sweep_done/final.v"
command = "make THREADS=1 own-check-vpu_sweep_done/scan_shift"
says = "SCAN SHIFT FAIL vpu:"
needs = ["build/vpu_sweep_done/final.def", "build/vpu_sweep_done/final.v", "build/vpu_lane/final.def", "build/vpu_lane/final.v"]

# Every second placement row dropped from the changed top's DEF
[[fault]]
name = "utilization_half_rows"
build = "sed -i -f tests/cases/utilization_half_rows.sed build/vpu_sweep_done/final.def"
command = "make THREADS=1 own-check-vpu_sweep_done/utilization"
says = "UTILIZATION FAIL vpu_sweep_done"
needs = ["build/vpu_sweep_done/final.def"]
