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
