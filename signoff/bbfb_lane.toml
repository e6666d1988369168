# bbfb_lane sign-off at the 120 MHz speed grade
# The implementation's part, the same at both grades, is in bbfb_lane.common.toml.

include = ["signoff/bbfb_lane.limits.toml", "signoff/bbfb_lane.common.toml"]

# Functional mode at the grade's CLK_S period, which the constraints read
[[mode]]
name = "func"
sdc = ["constraints/bbfb_lane.func.sdc"]
vars = { CLK_S_PERIOD = "8.333" }

# Shift mode, the same at both grades: TCK clocks it
[[mode]]
name = "shift"
sdc = ["constraints/bbfb_lane.shift.sdc"]

# Port budgets
# The lane's share of each register-to-register path with the top, as the functional constraints derive it:
# the top takes 5.0 ns at both grades, and the lane keeps 3.083 ns of the period after setup uncertainty.
[[timing.port]]
name = ["in_*", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.1, 5.0]

[[timing.port]]
name = ["out_*", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "cfg_rst_n"]
modes = ["func"]
input_ns = [0.1, 3.0]

# Scan ports in functional mode, at the constraints' half-period budget: half the period less 0.15 ns, to 0.1 ns
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.1, 4.0]

# Power from the top's workload run, as seen by lane 0
[power]
workload = "test=workload"
