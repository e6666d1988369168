# bbfb_core scan shift mode

# TCK
# The scan clock mux at the root passes tck to every register, through the CLK_CFG gate as well because its test enable is scan_mode.
create_clock -name TCK -period 40.0 [get_ports tck]

# Forwarded TCK
create_generated_clock -name cfg_clk -source [get_ports tck] -master_clock TCK -combinational [get_ports cfg_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select the scan clock and shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival TCK]

# Scan data
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Both reset inputs are asynchronous and enter a two-register synchronizer; in shift mode scan_mode holds the synchronized resets inactive.
# Bound the pin-to-synchronizer delay to 4.0 ns, the functional bound of the 120 MHz grade (3.7 ns at 130 MHz), in case a chain leaves a synchronizer's data pin timed; TCK, not CLK_S, clocks this mode.
set reset_ports [get_ports {rst_s_n rst_cfg_n}]
set_max_delay -ignore_clock_latency 4.0 -from $reset_ports
set_false_path -hold -from $reset_ports

# Sample and kick ports
# While the chains shift, the datapath ports follow TCK too, with the scan ports' budgets.
set sample_ports [get_ports {smp_data[*] smp_valid smp_rev}]
set_input_delay {*}$outside -max 20.0 $sample_ports
set_input_delay {*}$outside -min 0.1 $sample_ports
set kick_ports [get_ports {kick_data[*] kick_valid}]
set_output_delay {*}$outside -max 20.0 $kick_ports
set_output_delay {*}$outside -min 0.0 $kick_ports

# Host interface
# The gate passes TCK to cfg_clk, so the host budgets count from the forwarded clock at its own port, as in functional mode, at half the TCK period.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -clock cfg_clk -max 20.0 $axi_inputs
set_input_delay -clock cfg_clk -min 0.1 $axi_inputs
set_output_delay -clock cfg_clk -max 20.0 $axi_outputs
set_output_delay -clock cfg_clk -min 0.0 $axi_outputs
