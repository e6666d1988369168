# bbfb_lane_130: the specification's limits for the lane partition at the 130 MHz speed grade
# The outline and every target but the clock are bbfb_lane's

kind = "block"
kit = "ihp-sg13g2"

# Planned size: twice the lane's estimate of 18,000 cells, because synthesis settings alone move the count by half
cells = 36000

# Functional clock, 130 MHz
[[timing.clock]]
name = ["CLK_S"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

# Scan shift clock
[[timing.clock]]
name = ["TCK"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# The 3% static drop per rail is shared between the lane and the top
[limits]
ir_drop_pct = 1.5

# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline fixed at RTL freeze: 2200.00 x 438.48 um, which the starting utilization of 54% gives
[[goal]]
figure = "die_area_um2"
max = 964700.0
