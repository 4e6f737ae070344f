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

# Outline frozen with the RTL (runs/013-rtl-freeze.rst): the die that the floorplan
# sizes for 52% utilization on the scan netlist
[[goal]]
figure = "die_width_um"
min = 796.31
max = 796.33

[[goal]]
figure = "die_height_um"
min = 1288.97
max = 1288.99
