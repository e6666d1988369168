# Fast-corner timing of the gated clock CLK_CFG, in a session with one corner
# or with both
#
# The flow's sessions load the slow and fast corners together; sign-off times
# one corner a session. With both loaded, a generated clock can take the slow
# corner's latency at the fast one. This script writes the fast corner's hold
# paths into and out of the CLK_CFG registers, and their clock latencies, so
# that the reports of the two kinds of session can be compared.

set two $::env(MIX_CORNERS)
set report_path $::env(MIX_REPORT)

proc cannot_measure {message} {
  puts "corner-mix: FAIL $message"
  exit 1
}

foreach file [concat $::env(MIX_LIBS_slow) $::env(MIX_LIBS_fast) $::env(MIX_DB) $::env(MIX_SPEF_slow) \
    $::env(MIX_SPEF_fast) $::env(MIX_SDC)] {
  if {![file exists $file]} {
    cannot_measure "no $file"
  }
}

# Read the views of the fast corner alone, or of both corners
if {$two} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(MIX_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(MIX_LIBS_fast) {
    read_liberty $lib
  }
}
read_db $::env(MIX_DB)
if {$two && [info exists ::env(MIX_SPEF_ONCE)] && $::env(MIX_SPEF_ONCE)} {
  # A bad case for the comparison: the slow corner's SPEF read once for both
  read_spef $::env(MIX_SPEF_slow)
} elseif {$two} {
  read_spef -corner slow $::env(MIX_SPEF_slow)
  read_spef -corner fast $::env(MIX_SPEF_fast)
} else {
  read_spef $::env(MIX_SPEF_fast)
}
set ::clock_tree_built 1
read_sdc $::env(MIX_SDC)
set_propagated_clock [all_clocks]

set registers [all_registers -clock CLK_CFG]
if {[llength $registers] == 0} {
  cannot_measure "no register on CLK_CFG"
}
puts "corner-mix: [expr {$two ? {both corners} : {fast corner alone}}], [llength $registers] registers on CLK_CFG"

# Write the fast corner's hold paths, with the clock paths expanded
set corner_args [expr {$two ? {-corner fast} : {}}]
set options [list -path_delay min {*}$corner_args -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 3]
sta::redirect_string_begin
report_checks {*}$options -to [all_registers -clock CLK_CFG -data_pins]
report_checks {*}$options -from [all_registers -clock CLK_CFG -clock_pins]
set paths [sta::redirect_string_end]
# The corner's name appears only where two are loaded
set paths [regsub -all -line {^Corner: fast\n} $paths {}]
set count [regexp -all -line {^Startpoint:} $paths]
if {$count == 0} {
  cannot_measure "no path reported"
}
set channel [open $report_path w]
puts -nonewline $channel $paths
close $channel
puts "corner-mix: $count paths written to $report_path"
