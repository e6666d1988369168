# bbfb_core sign-off at the 130 MHz speed grade
# The implementation's part, the same at both grades, is in bbfb_core.common.toml.

include = ["signoff/bbfb_core_130.limits.toml", "signoff/bbfb_core.common.toml"]

# Functional mode at the grade's CLK_S period, which the constraints read
[[mode]]
name = "func"
sdc = ["constraints/bbfb_core.func.sdc"]
vars = { CLK_S_PERIOD = "7.692" }

# Shift mode, the same at both grades: TCK clocks it
[[mode]]
name = "shift"
sdc = ["constraints/bbfb_core.shift.sdc"]

# Lane partition, hardened once and placed four times; the levels check reads its run at this grade
[[macro]]
name = "bbfb_lane"
lef = "build/bbfb_lane/bbfb_lane.lef"
gds = "build/bbfb_lane/final.gds"
lib = { slow = "build/bbfb_lane/bbfb_lane_slow.lib", typical = "build/bbfb_lane/bbfb_lane_typ.lib", fast = "build/bbfb_lane/bbfb_lane_fast.lib" }
report = "build/signoff/bbfb_lane_130/report.json"

# Scan ports in functional mode, timed to CLK_S at the constraints' half-period budget:
# half the period less 0.15 ns, to 0.1 ns
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.1, 3.7]

# Power of the sustained workload run, with CLK_S at the grade's period
[power]
workload = "test=workload +period_ns=7.692"
