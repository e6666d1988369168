# bbfb_lane functional mode

# Speed grade
# CLK_S_PERIOD gives the grade's CLK_S period in ns: 8.333 for the 120 MHz grade
# and 7.692 for the 130 MHz grade (specification, "Speed grades"). Each
# sign-off configuration sets it for its modes, and the flow sets it for the
# grade that it is driven at. Every budget of the lane's own below follows it.
if {![info exists ::env(CLK_S_PERIOD)]} {
  error "constraints: CLK_S_PERIOD, the speed grade's CLK_S period in ns, is not set"
}
set clk_s_period $::env(CLK_S_PERIOD)

# Half-period budget of the lane's scan ports: half the CLK_S period less
# 0.15 ns for the far side's clock spread, to 0.1 ns (4.0 ns at 120 MHz,
# 3.7 ns at 130 MHz)
set half_budget [format %.1f [expr {$clk_s_period / 2.0 - 0.15}]]

# CLK_S
create_clock -name CLK_S -period $clk_s_period [get_ports clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port loads and drivers
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the mean arrival helper
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival CLK_S]

# Port budgets
# Every lane port is a register at each end, and the top spends its share on the clock-to-output time, the
# crossbar or reorder select and up to about 800 um of wire from the band to the lane pins at the strip's centre.
# The top takes 5.0 ns each way at both grades, since its share is cell and wire delay that does not shrink with
# the clock, and the lane keeps the rest of the period after setup uncertainty for its port buffer and the wire to
# its first or last register: 3.083 ns at 120 MHz, 2.442 ns at 130 MHz. The minimum is the top's fastest
# clock-to-output.
set bucket_inputs [get_ports {in_valid in_sample[*] in_index[*] in_coef_set[*] in_drive in_tag[*] cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 5.0 $bucket_inputs
set_input_delay {*}$outside -min 0.1 $bucket_inputs

set kick_outputs [get_ports {out_valid out_kick[*] out_tag[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max 5.0 $kick_outputs
set_output_delay {*}$outside -min 0.0 $kick_outputs

# Synchronized resets
# The top's reset synchronizers sit at the clock root in the band, one register and a short wire away, while
# inside the lane each reset fans out to hundreds of registers, so the lane keeps the larger share here.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$outside -max 3.0 $reset_inputs
set_input_delay {*}$outside -min 0.1 $reset_inputs

# Scan inputs
# In functional mode scan_in still reaches the scan data pin of the first register of each chain, so it is timed to CLK_S at the half-period budget.
set_input_delay {*}$outside -max $half_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]

# Scan outputs
# In functional mode scan_out shows the last register of each chain, timed to CLK_S at the half-period budget so that it needs no exception.
set_output_delay {*}$outside -max $half_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
