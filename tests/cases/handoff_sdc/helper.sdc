# handoff test block

# Clock
create_clock -name CLK -period 10.0 [get_ports clk]

# Load the mean arrival helper
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival CLK]

# Data
set_input_delay {*}$outside -max 4.0 [get_ports {data[*]}]
set_output_delay -clock CLK -max 4.0 [get_ports result]
