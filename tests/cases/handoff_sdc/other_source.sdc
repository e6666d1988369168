# handoff test block with a sourced file

# Clock
create_clock -name CLK -period 10.0 [get_ports clk]

# Budgets from an installed file
source /opt/other/budgets.tcl
set_input_delay -clock CLK -max 4.0 [get_ports {data[*]}]
