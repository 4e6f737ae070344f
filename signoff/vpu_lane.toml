# Lane partition: configuration for sign-off
include = "signoff/vpu_lane.limits.toml"
design = "designs/vpu_lane.json"

[files]
synth = "build/vpu_lane/synth.v"
def = "build/vpu_lane/final.def"
gds = "build/vpu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The top's load buffer, which the bench around the lane needs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets of the lane's own: registers at both ends of the 2.1 mm channel to the spine
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift: 40% of the 50 ns period outside the lane
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test pins of inferred clock gates are put in by the layout flow"

# Outline of release 2.3 (run 033): the die that the floorplan sizes, with the spare
# groups, for 51.5% utilization of the final layout
[[goal]]
figure = "die_width_um"
min = 870.71
max = 870.73

[[goal]]
figure = "die_height_um"
min = 1288.97
max = 1288.99

# Residue compare at CK switched off, with no mismatch ever reported
[[fault]]
patch = "tests/cases/lane_residue_compare_off.patch"
fails = "bench"

# Staged operands that no longer take commits once their read has landed
[[fault]]
patch = "tests/cases/lane_operand_snoop_removed.patch"
fails = "bench:run/test=chain"

# Power measure P-OPC with an enable that misses the multiply-add forms: operand C keeps
# a stale word, whose residue the prediction takes along, so only the bench sees it
[[fault]]
patch = "tests/cases/power_operand_c_madd_missed.patch"
fails = "bench:run/test=random,seed=1"

# Clock reaching the lane 20 ns late
[[fault]]
name = "clock_insertion_late_source"
build = "cat tests/cases/clock_insertion_late_source.sdc >> constraints/vpu_lane.func.sdc"
command = "make THREADS=1 CHECK_PARASITICS=flow own-check-vpu_lane/clock_insertion"
says = "CLOCK INSERTION FAIL vpu_lane"
needs = ["build/vpu_lane/final.def", "build/vpu_lane/final.v", "build/vpu_lane/final.spef"]

# Clock root buffer cut down to the smallest in the routed netlist. A weak driver on the
# clk pin no longer shows, since the root buffer stands at the pin with next to no wire.
[[fault]]
name = "clock_root_buffer_weak"
build = "sed -i -f tests/cases/clock_root_buffer_weak.sed build/vpu_lane/final.v"
command = "make THREADS=1 CHECK_PARASITICS=flow own-check-vpu_lane/clock_slew"
says = "CLOCK SLEW FAIL vpu_lane"
needs = ["build/vpu_lane/final.def", "build/vpu_lane/final.v", "build/vpu_lane/final.spef"]

# Two wide TopMetal2 straps 3 um apart in the routed DEF
[[fault]]
name = "topmetal2_close_straps"
build = "sed -i -f tests/cases/topmetal2_close_straps.sed build/vpu_lane/final.def"
command = "make THREADS=1 own-check-vpu_lane/topmetal2_spacing"
says = "TOPMETAL2 SPACING FAIL vpu_lane"
needs = ["build/vpu_lane/final.def"]

# Scan chain cut at one flop's scan input in the routed netlist
[[fault]]
name = "scan_cut_chain"
build = "sed -i -f tests/cases/scan_cut_chain.sed build/vpu_lane/final.v"
command = "make THREADS=1 own-check-vpu_lane/scan_shift"
says = "SCAN SHIFT FAIL vpu_lane"
needs = ["build/vpu_lane/final.def", "build/vpu_lane/final.v"]

# Every second placement row dropped from the routed DEF, so utilization doubles
[[fault]]
name = "utilization_half_rows"
build = "sed -i -f tests/cases/utilization_half_rows.sed build/vpu_lane/final.def"
command = "make THREADS=1 own-check-vpu_lane/utilization"
says = "UTILIZATION FAIL vpu_lane"
needs = ["build/vpu_lane/final.def"]
