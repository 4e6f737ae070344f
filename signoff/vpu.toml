# Unit top level: configuration for sign-off
include = "signoff/vpu.limits.toml"
design = "designs/vpu.json"

[files]
synth = "build/vpu/synth.v"
def = "build/vpu/final.def"
gds = "build/vpu/final.gds"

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

# Outline of release 2.3 (run 033): the die that the floorplan sizes from the lanes'
# width and, with the spare groups, for 51.5% utilization of the final layout
[[goal]]
figure = "die_width_um"
min = 3632.15
max = 3632.17

[[goal]]
figure = "die_height_um"
min = 1859.75
max = 1859.77

# Write burst left open after a hard-fault flush, so the memory port never drains
[[fault]]
patch = "tests/cases/spine_hard_fault_burst_open.patch"
fails = "bench:run/test=hardfault"

# IRQ_STATUS.CE_LIMIT set only past the limit: the compare without its +1, which the
# bench's limit of 1 and the proof of the compare each refuse
[[fault]]
name = "ce_limit_compare_above"
build = "sed -i -f tests/cases/ce_limit_compare_above.sed rtl/top/vpu_csr.sv"
fails = "bench:run/test=ce_limit,then=sweep_done"

[[fault]]
name = "ce_limit_compare_above_proof"
build = "sed -i -f tests/cases/ce_limit_compare_above.sed rtl/top/vpu_csr.sv"
command = "make limit-proof"
says = "LIMIT PROOF FAIL"

# A limit of zero judged like any other, so every corrected word raises the interrupt
[[fault]]
name = "ce_limit_zero_limit_sets"
build = "sed -i -f tests/cases/ce_limit_zero_limit_sets.sed rtl/top/vpu_csr.sv"
fails = "bench:run/test=ce_limit,then=sweep_done"

# IRQ_STATUS.SWEEP_DONE never set: its set path tied off
[[fault]]
name = "sweep_done_set_missing"
build = "sed -i -f tests/cases/sweep_done_set_missing.sed rtl/top/vpu_csr.sv"
fails = "bench:run/test=ce_limit,then=sweep_done"

# Interrupt status without its reset, leaving irq unknown
[[fault]]
patch = "tests/cases/reset_x_unreset_irq.patch"
command = "make THREADS=1 own-check-vpu/reset_x"
says = "RESET X FAIL vpu"

# Setup uncertainty above the period, over the whole unit
[[fault]]
name = "flat_timing_uncertainty"
build = "cat tests/cases/flat_timing_uncertainty.sdc >> constraints/vpu.func.sdc"
command = "make THREADS=1 CHECK_PARASITICS=flow own-check-vpu/flat_timing"
says = "FLAT TIMING FAIL vpu"
needs = ["build/vpu/final.def", "build/vpu/final.v", "build/vpu/final.spef", "build/vpu_lane/final.def", "build/vpu_lane/final.v", "build/vpu_lane/final.spef"]

# Clock reaching the unit 20 ns late
[[fault]]
name = "clock_insertion_late_source"
build = "cat tests/cases/clock_insertion_late_source.sdc >> constraints/vpu.func.sdc"
command = "make THREADS=1 CHECK_PARASITICS=flow own-check-vpu/clock_insertion"
says = "CLOCK INSERTION FAIL vpu"
needs = ["build/vpu/final.def", "build/vpu/final.v", "build/vpu/final.spef", "build/vpu_lane/final.def", "build/vpu_lane/final.v", "build/vpu_lane/final.spef"]

# Clock root buffer and the buffer after it cut down to the smallest in the routed
# netlist. With the root buffer alone, the routed top of run 019 read 0.500 ns, at the limit.
[[fault]]
name = "clock_top_buffers_weak"
build = "sed -i -f tests/cases/clock_top_buffers_weak.sed build/vpu/final.v"
command = "make THREADS=1 CHECK_PARASITICS=flow own-check-vpu/clock_slew"
says = "CLOCK SLEW FAIL vpu"
needs = ["build/vpu/final.def", "build/vpu/final.v", "build/vpu/final.spef", "build/vpu_lane/final.def", "build/vpu_lane/final.v", "build/vpu_lane/final.spef"]

# Two wide TopMetal2 straps 3 um apart in the routed DEF
[[fault]]
name = "topmetal2_close_straps"
build = "sed -i -f tests/cases/topmetal2_close_straps.sed build/vpu/final.def"
command = "make THREADS=1 own-check-vpu/topmetal2_spacing"
says = "TOPMETAL2 SPACING FAIL vpu"
needs = ["build/vpu/final.def"]

# Spine scan chain cut at one flop's scan input in the routed netlist
# The check finds the lane's netlist beside the lane's DEF, so both go into the copy.
[[fault]]
name = "scan_cut_chain"
build = "sed -i -f tests/cases/scan_cut_chain.sed build/vpu/final.v"
command = "make THREADS=1 own-check-vpu/scan_shift"
says = "SCAN SHIFT FAIL vpu"
needs = ["build/vpu/final.def", "build/vpu/final.v", "build/vpu_lane/final.def", "build/vpu_lane/final.v"]

# Lane check report two cycles late in the routed netlist, at release only because its gate-level runs take minutes
[[fault]]
name = "routed_faults_late_check"
build = "sed -i -f tests/cases/routed_faults_late_check.sed build/vpu_lane/final.v"
command = "make THREADS=1 own-check-vpu/routed_faults"
says = "ROUTED FAULTS FAIL vpu"
needs = ["build/vpu/final.v", "build/vpu_lane/final.v"]
release = true

# Every second placement row dropped from the routed DEF, so utilization doubles
[[fault]]
name = "utilization_half_rows"
build = "sed -i -f tests/cases/utilization_half_rows.sed build/vpu/final.def"
command = "make THREADS=1 own-check-vpu/utilization"
says = "UTILIZATION FAIL vpu"
needs = ["build/vpu/final.def"]
