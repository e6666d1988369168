# Decap probe constraints

# Clock
create_clock -name clk -period 20.0 [get_ports clk]

# Ports
set_input_delay 2.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock clk [all_outputs]
