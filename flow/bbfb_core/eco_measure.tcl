# Measure the routed top's clock tree for the ECO's choice of root delay
#
# One corner a session, on that corner's extracted wires, as the clock
# targets time it: with both corners loaded a session reads the port
# registers about 0.07 ns earlier at the slow corner. Writes one line:
#   corner plan low high buffers delay
# with the port registers' latest rising edges from clk_s (lowest and highest,
# late derate included), the count of root delay buffers and the mean delay
# that one of them adds, buffer and its output wire.

source $::env(PROJECT_ROOT)/flow/common/clock.tcl
source $::env(PROJECT_ROOT)/flow/bbfb_core/clock.tcl

set corner $::env(ECO_MEASURE_CORNER)
foreach lib $::env(ECO_MEASURE_LIBS) {
  if {![file exists $lib]} {
    utl::error FLW 430 "eco: no Liberty $lib"
  }
  read_liberty $lib
}
read_db $::env(ECO_MEASURE_DB)
read_sdc $::env(ECO_MEASURE_SDC)
read_spef $::env(ECO_MEASURE_SPEF)
set_propagated_clock [all_clocks]

# Late edge at a pin, from the clock port
proc eco_late {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 431 "eco: no clock arrival at $pin"
  }
  return $value
}

# The port registers' insertion
lassign [core_clock_insertion_plan] endpoints plan
set plan [lindex $plan [expr {$corner eq "slow" ? 0 : 1}]]
set arrivals [lmap iterm [clock_endpoint_pins $endpoints] {
  eco_late "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
if {[llength $arrivals] == 0} {
  utl::error FLW 432 "eco: no port register clock pins"
}
set low [tcl::mathfunc::min {*}$arrivals]
set high [tcl::mathfunc::max {*}$arrivals]

# The delay of one root delay buffer: from the edge at its input to the edge at
# the next buffer's input, or at the tree's first loads for the last one
set buffers [core_clock_root_buffers]
set delays {}
foreach inst $buffers {
  set in [eco_late "[$inst getName]/A"]
  set next {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      lappend next [eco_late "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $next] == 0} {
    utl::error FLW 433 "eco: root delay buffer [$inst getName] drives nothing"
  }
  lappend delays [expr {[tcl::mathfunc::max {*}$next] - $in}]
}
set delay 0.0
if {[llength $delays]} {
  set delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

set out [open $::env(ECO_MEASURE_OUT) w]
puts $out [format "%s %.4f %.4f %.4f %d %.4f" $corner $plan $low $high [llength $buffers] $delay]
close $out
puts [format "eco: %s corner, port registers %.3f to %.3f ns against %.2f, %d root delay buffers of %.3f ns each" \
  $corner $low $high $plan [llength $buffers] $delay]
