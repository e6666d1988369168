# bbfb_lane scan shift mode

# TCK
# The top's scan clock mux passes tck to the lane's clock port.
create_clock -name TCK -period 40.0 [get_ports clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan mode and shift enable high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the resets inactive
# The top forces both synchronized resets inactive while scan_mode is high, so the lane's reset pins cannot move in shift mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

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
# The top's chains enter and leave the lane by its scan pins, half the TCK period each way as at the top.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# While the chains shift, the functional ports follow TCK too, with the scan ports' budgets.
set bucket_inputs [get_ports {in_valid in_sample[*] in_index[*] in_coef_set[*] in_drive in_tag[*] cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 20.0 $bucket_inputs
set_input_delay {*}$outside -min 0.1 $bucket_inputs

set kick_outputs [get_ports {out_valid out_kick[*] out_tag[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max 20.0 $kick_outputs
set_output_delay {*}$outside -min 0.0 $kick_outputs
