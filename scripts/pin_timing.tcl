# Port timing from the clk_s pin

set corner $::env(PIN_CORNER)
set failures 0

# Stop on what cannot be measured
proc cannot_measure {message} {
  puts "pin: FAIL $message"
  exit 1
}

# Read the views, the routed top and its parasitics
foreach lib $::env(PIN_LIBS) {
  if {![file exists $lib]} {
    cannot_measure "no Liberty $lib"
  }
  read_liberty $lib
}
if {![file exists $::env(PIN_DB)]} {
  cannot_measure "no database $::env(PIN_DB)"
}
read_db $::env(PIN_DB)
set ::clock_tree_built 1
read_sdc $::env(PIN_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(PIN_SPEF)]} {
  cannot_measure "no SPEF $::env(PIN_SPEF)"
}
read_spef $::env(PIN_SPEF)

# Count the neighbours' budgets from the clk_s edge instead of the registers' mean arrival
# The capture and DAC driver blocks take CLK_S at the clk_s pin, so this is the
# timing that they see, with the same delays and uncertainty.
set samples [get_ports {smp_data[*] smp_valid smp_rev}]
set kicks [get_ports {kick_data[*] kick_valid}]
set_input_delay -clock CLK_S -max 3.3 $samples
set_input_delay -clock CLK_S -min 0.1 $samples
set_output_delay -clock CLK_S -max 3.8 $kicks
set_output_delay -clock CLK_S -min 0.0 $kicks

# Report one figure with its verdict
proc figure {name slack} {
  global failures corner
  if {$slack eq "" || $slack eq "INF"} {
    cannot_measure "$name has no timed path"
  }
  set pass [expr {$slack >= 0.0}]
  if {!$pass} {
    incr failures
  }
  puts [format "pin: %-40s %-5s %8.3f ns  %s" $name $corner $slack [expr {$pass ? "PASS" : "FAIL"}]]
}

set kick_setup [lindex [find_timing_paths -to $kicks -path_delay max] 0]
set kick_hold [lindex [find_timing_paths -to $kicks -path_delay min] 0]
set sample_setup [lindex [find_timing_paths -from $samples -path_delay max] 0]
set sample_hold [lindex [find_timing_paths -from $samples -path_delay min] 0]
foreach {name path} [list "kick setup" $kick_setup "kick hold" $kick_hold \
                       "sample setup" $sample_setup "sample hold" $sample_hold] {
  if {$path eq ""} {
    cannot_measure "$name has no timed path"
  }
  figure "$name from the clk_s pin" [sta::time_sta_ui [$path slack]]
}

puts "pin: [expr {$failures ? {FAIL} : {PASS}}] at the $corner corner"
exit [expr {$failures ? 1 : 0}]
