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

# Address bits 1:0 select a byte of a word register and are ignored; the write data bits
# that no register field holds are dropped; the read side counts each burst's beats itself
# and checks RLAST only by an assertion.
[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[23]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "mem_rlast"]
reason = "word addresses ignore their byte bits, write data bits outside every register field are dropped, and read bursts end by the unit's own beat count"

# Outline frozen with the RTL (runs/013-rtl-freeze.rst): the die that the floorplan
# sizes for 52% utilization on the scan netlist
[[goal]]
figure = "die_width_um"
min = 3334.55
max = 3334.57

[[goal]]
figure = "die_height_um"
min = 1814.39
max = 1814.41
