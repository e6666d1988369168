# Netlist of a placed DEF

# Read the views and the layout
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Write the cells without supplies
write_verilog $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
