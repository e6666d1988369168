# bbfb_core sign-off: the implementation's part, the same at both speed grades
# Each grade's configuration (bbfb_core.toml at 120 MHz, bbfb_core_130.toml at
# 130 MHz) includes this file beside its locked limits, and adds the modes
# with the grade's CLK_S period, the lane's run of the same grade and the
# block's own budgets that follow the period.

design = "design.json"

# A top of 11,000 own cells, four lanes and seven SRAMs needs longer than the tools' default time-outs
patience = 2

# Build products of the top's flow
[files]
synth = "build/bbfb_core/synth.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"

# Fill-table SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# History SRAMs inside the lanes
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The gate passes TCK to cfg_clk in shift mode
[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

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

# DRC rules
# The top is far over 10,000 cells, so its runs take the rules of a release.
[decks]
extra_rules = false
