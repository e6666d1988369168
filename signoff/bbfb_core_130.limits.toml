# bbfb_core_130: the specification's limits for the top level at the 130 MHz speed grade
# The outline and the other targets are bbfb_core's; the clocks and the throughput are the grade's. CLK_S at 130 MHz, RF/4, serves rings up to 520 MHz RF

kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic: twice its estimate of 11,000 cells, because synthesis settings alone move the count by half
cells = 22000

# Datapath clock, 130 MHz
[[timing.clock]]
name = ["CLK_S"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

# Configuration clock, 65 MHz: CLK_S divided by two on the block, and its copy forwarded to the host on cfg_clk
[[timing.clock]]
name = ["CLK_CFG", "cfg_clk"]
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.25]

# Scan shift clock, 25 MHz from the chip test controller
[[timing.clock]]
name = ["TCK"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Samples from the capture neighbour, which sends clk_s with them, so the budget counts from the clk_s pin
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.1, 3.3]
against = "pin"

# Kicks to the DAC driver neighbour, which is clocked by CLK_S and not by a clock of this block, so the budget counts from the clk_s pin
[[timing.port]]
name = ["kick_*"]
modes = ["func"]
output_ns = [0.0, 3.8]
against = "pin"

# Host interface on the forwarded CLK_CFG: the host is across the die, and its 8.3 ns each way is wire and logic outside the block, which do not shrink with the clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.1, 8.3]
output_ns = [0.0, 8.3]

# Scan data, half the TCK period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The 3% static drop per rail is shared between the lane and the top
[limits]
ir_drop_pct = 1.5

# Signals up to TopMetal1; TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Sustained throughput of the workload run, four filled bunches per cycle at 130 MHz;
# the bench's figure counts the cycles at 120 MHz, so it is scaled to the grade's clock
[[goal]]
figure = "throughput_130_msps"
value = "bench_throughput_msps * 130.0 / 120.0"
min = 520.0

# Outline fixed at RTL freeze: 4450.00 x 1096.20 um (4,878,090 um2), the 4:1 strip that the starting utilization of 52% gives.
# The area is held to that outline's from both sides; the project's floorplan check holds each side
[[goal]]
figure = "die_area_um2"
min = 4878000.0
max = 4878100.0
