# Hand-off timing model of one mode and corner

set name $::env(VIEW_NAME)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set library ${name}_${mode}_${corner}

# Stop on what cannot be written
proc cannot_write {message} {
  puts "views: FAIL $message"
  exit 1
}

# Require every input
foreach file [concat $::env(VIEW_LIBS) $::env(VIEW_DB) $::env(VIEW_SDC) $::env(VIEW_SPEF)] {
  if {![file exists $file]} {
    cannot_write "no $file"
  }
}

# Read this corner's views alone
# With several corners loaded, a timing model takes the slow corner's clock
# to output, which would hide hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
puts "views: $library from $::env(VIEW_DB)"

# Read the mode's constraints on the built tree, then the extracted wires
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Count the model's clock from the block's own port
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model -library_name $library -cell_name $name $::env(VIEW_LIB)
if {![file exists $::env(VIEW_LIB)]} {
  cannot_write "no model written to $::env(VIEW_LIB)"
}

# Name the mode, the corner and the sources at the top of the model
set channel [open $::env(VIEW_LIB)]
set model [read $channel]
close $channel
set channel [open $::env(VIEW_LIB) w]
set grade [expr {$::env(VIEW_PERIOD) ne "" ? " (CLK_S period $::env(VIEW_PERIOD) ns)" : ""}]
puts $channel "/* Timing model of $name in mode $mode$grade at the $corner corner."
puts $channel "   Written by scripts/handoff_views.tcl from $::env(VIEW_ORIGIN), its $corner SPEF"
puts $channel "   and the hand-off constraints ${name}_${mode}.sdc. */"
puts -nonewline $channel $model
close $channel
puts "views: wrote $::env(VIEW_LIB)"

# Write the abstract once
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}

# Write the netlist once, antenna diodes included
# The diodes' pins are nodes of the extracted wires, so a netlist without them
# leaves their capacitance out when the SPEF is read. Only cells without a
# signal pin (fillers) are left out.
if {[info exists ::env(VIEW_NETLIST)] && $::env(VIEW_NETLIST) ne ""} {
  set fillers {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] eq "SIGNAL" ? 1 : [continue]}}]
    if {[llength $signals] == 0 && [lsearch -exact $fillers [$master getName]] < 0} {
      lappend fillers [$master getName]
    }
  }
  if {[llength $fillers] > 0} {
    write_verilog -remove_cells $fillers $::env(VIEW_NETLIST)
  } else {
    write_verilog $::env(VIEW_NETLIST)
  }
  puts "views: wrote $::env(VIEW_NETLIST) without [join $fillers {, }]"
}
exit 0
