# Block views of one corner

# Read the views of this corner alone
# With several corners loaded, a timing model takes the slow corner's clock
# to output, which would hide hold misses at the top.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
puts "views: $::env(VIEW_CORNER) corner from [llength $::env(VIEW_LIBS)] libraries"

# Read the constraints on the built tree and the extracted wires
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Count the model's clock from the block's own port
set_clock_latency -source 0 [all_clocks]

# Write the timing model
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_NAME) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"

# Write the abstract once
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}

# Report the scheduled offsets of this corner
if {[info exists ::env(VIEW_OFFSETS)] && $::env(VIEW_OFFSETS) ne ""} {
  source $::env(PROJECT_ROOT)/flow/common/clock.tcl
  clock_report_offsets $::env(VIEW_NAME) $::env(VIEW_CLOCK) $::env(VIEW_OFFSETS) {""}
}
