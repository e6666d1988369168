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

# The scheduled SRAMs' offsets, for the ECO's choice of their taps
# Each offset counts from the mean latest edge of the top's registers that the
# schedule leaves free, as the clock targets count it; the lanes, seen as
# timing views, are left out. Writes one line a scheduled pin:
#   pin offset plan
source $::env(PROJECT_ROOT)/constraints/skew_schedule.tcl
set corner_index [expr {$corner eq "slow" ? 0 : 1}]
set patterns {}
set offset_entries {}
foreach {name owner endpoints kind plans} $skew_schedule {
  if {$owner ne "bbfb_core"} {
    continue
  }
  lappend patterns {*}$endpoints
  if {$kind eq "offset"} {
    lappend offset_entries [list $endpoints [lindex $plans $corner_index]]
  }
}
proc eco_scheduled {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "bbfb_lane"} {
    continue
  }
  if {![eco_scheduled [get_full_name $pin] $patterns]} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      utl::error FLW 436 "eco: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $value}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 434 "eco: no unscheduled register clock pins"
}
set mean [expr {$sum / $count}]
set out [open $::env(ECO_MEASURE_TAPS) w]
set measured 0
foreach entry $offset_entries {
  lassign $entry endpoints plan
  foreach iterm [clock_endpoint_pins $endpoints] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set offset [expr {[eco_late $name] - $mean}]
    puts $out [format "%s %.4f %.4f" $name $offset $plan]
    puts [format "eco: %s corner, %s offset %.3f ns against %.2f" $corner $name $offset $plan]
    incr measured
  }
}
close $out
if {$measured == 0} {
  utl::error FLW 435 "eco: no scheduled offset endpoint in the top"
}
