# bbfb_lane sign-off: the implementation's part, the same at both speed grades
# Each grade's configuration (bbfb_lane.toml at 120 MHz, bbfb_lane_130.toml at
# 130 MHz) includes this file beside its locked limits, and adds the modes
# with the grade's CLK_S period and the lane's budgets that follow it.

design = "designs/bbfb_lane.json"

# Build products of the lane's flow
[files]
synth = "build/bbfb_lane/synth.v"
def = "build/bbfb_lane/final.def"
gds = "build/bbfb_lane/final.gds"

# History SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Fill-table SRAMs, which the top's bench around the lane needs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Shift budgets, half the TCK period each way on every timed port
[[timing.port]]
name = ["scan_in*", "scan_out*", "in_*", "out_*", "cfg_*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Bench at the lane's own ports
# The top never sends a bucket during the sweep or a register address above 36, so only this bench reaches them.
[[extra_bench]]
top = "bbfb_lane_tb"
files = ["tb/bbfb_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=sweep", "+test=config"]

# DRC rules
# The lane is far over 10,000 cells, so its runs take the rules of a release.
[decks]
extra_rules = false
