# bbfb_core functional mode

# Speed grade
# CLK_S_PERIOD gives the grade's CLK_S period in ns: 8.333 for the 120 MHz grade
# and 7.692 for the 130 MHz grade (specification, "Speed grades"). Each
# sign-off configuration sets it for its modes, and the flow sets it for the
# grade that it is driven at. Every budget of the block's own below follows it.
if {![info exists ::env(CLK_S_PERIOD)]} {
  error "constraints: CLK_S_PERIOD, the speed grade's CLK_S period in ns, is not set"
}
set clk_s_period $::env(CLK_S_PERIOD)

# Half-period budget of the block's own ports: half the CLK_S period less
# 0.15 ns for the far side's clock spread, to 0.1 ns (4.0 ns at 120 MHz,
# 3.7 ns at 130 MHz)
set half_budget [format %.1f [expr {$clk_s_period / 2.0 - 0.15}]]

# CLK_S
create_clock -name CLK_S -period $clk_s_period [get_ports clk_s]

# CLK_CFG
# The gate passes every other CLK_S pulse, so CLK_CFG rises on CLK_S edge 1, falls on edge 2 and rises again on edge 5.
# The gate cell has timing arcs from CLK alone, so the timer takes the latency through the gate and not through the phase register.
set cfg_gate_out [get_pins u_clocks.u_cfg_gate.u_cell/GCLK]
create_generated_clock -name CLK_CFG -source [get_ports clk_s] -master_clock CLK_S -edges {1 2 5} $cfg_gate_out

# Forwarded CLK_CFG
create_generated_clock -name cfg_clk -source $cfg_gate_out -master_clock CLK_CFG -combinational [get_ports cfg_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select the functional clock and hold scan off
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

# Samples
# The capture block sends clk_s with the samples, so their budget counts from the CLK_S edge at the clk_s pin.
set sample_ports [get_ports {smp_data[*] smp_valid smp_rev}]
set_input_delay -clock CLK_S -max 3.3 $sample_ports
set_input_delay -clock CLK_S -min 0.1 $sample_ports

# Kicks
# The DAC driver is clocked by CLK_S, so the kick budget also counts from the clk_s pin.
set kick_ports [get_ports {kick_data[*] kick_valid}]
set_output_delay -clock CLK_S -max 3.8 $kick_ports
set_output_delay -clock CLK_S -min 0.0 $kick_ports

# Host interface
# The host is across the die and samples on cfg_clk, so the budgets count from the forwarded clock at its own port.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -clock cfg_clk -max 8.3 $axi_inputs
set_input_delay -clock cfg_clk -min 0.1 $axi_inputs
set_output_delay -clock cfg_clk -max 8.3 $axi_outputs
set_output_delay -clock cfg_clk -min 0.0 $axi_outputs

# Resets
# Both reset inputs are asynchronous and enter a two-register synchronizer, so they have no clock to count from.
# Bound the pin-to-synchronizer delay to the half-period budget so that the reset edges counted in the specification move by at most one cycle.
set reset_ports [get_ports {rst_s_n rst_cfg_n}]
set_max_delay -ignore_clock_latency $half_budget -from $reset_ports
set_false_path -hold -from $reset_ports

# Load the mean arrival helper
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival CLK_S]

# Scan inputs
# In functional mode scan_in still reaches the scan data pin of the first register of each chain, so it is timed to CLK_S at the half-period budget.
set_input_delay {*}$outside -max $half_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]

# Scan outputs
# In functional mode scan_out shows the last register of each chain, timed to CLK_S at the half-period budget so that it needs no exception.
set_output_delay {*}$outside -max $half_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
