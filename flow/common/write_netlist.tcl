# Stage netlist

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(STAGE_DB)

# Write the netlist without the filler cells; antenna diodes and every other cell stay
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_NETLIST)
puts "stage: wrote $::env(STAGE_NETLIST)"
