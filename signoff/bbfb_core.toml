# bbfb_core sign-off

include = "signoff/bbfb_core.limits.toml"
design = "design.json"

# A top of 11,000 own cells, four lanes and seven SRAMs needs longer than the tools' default time-outs
patience = 2

# Build products of the top's flow
[files]
synth = "build/bbfb_core/synth.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/bbfb_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbfb_core.shift.sdc"]

# Fill-table SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# History SRAMs inside the lanes
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Lane partition, hardened once and placed four times
[[macro]]
name = "bbfb_lane"
lef = "build/bbfb_lane/bbfb_lane.lef"
gds = "build/bbfb_lane/final.gds"
lib = { slow = "build/bbfb_lane/bbfb_lane_slow.lib", typical = "build/bbfb_lane/bbfb_lane_typ.lib", fast = "build/bbfb_lane/bbfb_lane_fast.lib" }

# The gate passes TCK to cfg_clk in shift mode
[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Scan outputs in functional mode, timed to CLK_S at half the period
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.1, 4.0]

# Functional ports in shift mode, with the scan ports' half-period budgets
[[timing.port]]
name = ["smp_*", "kick_*", "s_axi_*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]

# Reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["rst_s_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-register synchronizer on CLK_S without asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_s_n", "rst_cfg_n"]
modes = ["shift"]
reason = "in shift mode the synchronizers are scan registers and scan_mode holds the synchronized resets inactive"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Lockup latches
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the two low address bits are ignored as the interface specifies"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch joins each chain where it passes between the CLK_S, CLK_CFG and lane clock branches"

# Power of the sustained workload run
[power]
workload = "test=workload"

# DRC rules
# The top is far over 10,000 cells, so its runs take the rules of a release.
[decks]
extra_rules = false
