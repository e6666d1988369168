# TCK as a clock: the net from the tck pin to the scan clock mux
#
# Walks tck from its pin to the scan clock mux and holds the walk to the
# plan's TCK targets at one corner (doc/plan.rst, "Clock tree and skew
# schedule"): every cell on the way is a clock buffer, the edge at each
# buffer input and at the mux input stays within the tree's aim for clock
# pins, and the TCK insertion delay to the mux and to the top's registers is
# reported in shift mode. Anything that cannot be read fails.

set corner $::env(TARGET_CORNER)
set report_path $::env(TARGET_REPORT)
set slew_limit $::env(TCK_SLEW_LIMIT)
set clock_cells $::env(TCK_CLOCK_CELLS)
set mux_name $::env(TCK_MUX)
set failures 0
set report [open $report_path w]

proc figure {name value limit pass} {
  global failures report
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  set line [format "%-48s %10s  %-18s %s" $name $value $limit $verdict]
  puts "tck: $line"
  puts $report $line
}

proc cannot_measure {message} {
  global report
  puts "tck: FAIL $message"
  puts $report "FAIL $message"
  close $report
  exit 1
}

# Read the corner's views, the routed top and its extracted wires
foreach lib $::env(TARGET_LIBS) {
  if {![file exists $lib]} {
    cannot_measure "no Liberty $lib"
  }
  read_liberty $lib
}
foreach file [list $::env(TARGET_DB) $::env(TARGET_SDC)] {
  if {![file exists $file]} {
    cannot_measure "no file $file"
  }
}
read_db $::env(TARGET_DB)
set ::clock_tree_built 1
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TARGET_SPEF)] && $::env(TARGET_SPEF) ne ""} {
  if {![file exists $::env(TARGET_SPEF)]} {
    cannot_measure "no SPEF $::env(TARGET_SPEF)"
  }
  read_spef $::env(TARGET_SPEF)
  set parasitics $::env(TARGET_SPEF)
} else {
  source $::env(TARGET_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "tck: $::env(TARGET_DB) at the $corner corner, parasitics $parasitics"
puts $report "$::env(TARGET_DB) at the $corner corner, parasitics $parasitics"
if {[llength [get_clocks -quiet TCK]] == 0} {
  cannot_measure "the constraints define no clock TCK"
}

# Give the larger edge of a pin, rise or fall
proc pin_slew {name} {
  set pin [get_pins $name]
  set slews {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      cannot_measure "no $property at $name"
    }
    lappend slews $value
  }
  return [tcl::mathfunc::max {*}$slews]
}

# Walk from the pin to the mux, one load at a time
set block [ord::get_db_block]
set bterm [$block findBTerm tck]
if {$bterm eq "NULL"} {
  cannot_measure "no port tck"
}
set net [$bterm getNet]
set cells {}
set stops {}
while {1} {
  # Antenna diodes, which have no output, load the net but carry nothing on
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set drives 0
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal]} {
        set drives 1
      }
    }
    if {$drives} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    cannot_measure "net [$net getName] on the way to the mux has [llength $loads] loads"
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  set pin_name "[$inst getName]/[[$load getMTerm] getName]"
  lappend stops $pin_name
  if {[$inst getName] eq $mux_name} {
    break
  }
  lappend cells [list [$inst getName] [[$inst getMaster] getName]]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [llength $cells] > 100} {
    cannot_measure "the walk from tck ends at $pin_name before the mux"
  }
  set net $output
}

# Every cell on the way is a clock buffer
set other [lmap cell $cells {expr {[lindex $cell 1] in $clock_cells ? [continue] : "[lindex $cell 0] ([lindex $cell 1])"}}]
figure "cells from the pin to the mux" [llength $cells] "clock buffers" [expr {[llength $other] == 0 && [llength $cells] > 0}]
foreach item $other {
  puts "tck:   not a clock buffer: $item"
  puts $report "  not a clock buffer: $item"
}

# Every edge on the way stays within the aim
set worst 0.0
set worst_pin ""
foreach pin $stops {
  set slew [pin_slew $pin]
  puts $report [format "  edge %.3f ns at %s" $slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
}
set mux_pin [lindex $stops end]
figure "edge at the mux input (ns)" [format %.3f [pin_slew $mux_pin]] "at most $slew_limit" [expr {[pin_slew $mux_pin] <= $slew_limit}]
figure "largest edge on the way (ns)" [format %.3f $worst] "at most $slew_limit" [expr {$worst <= $slew_limit}]
puts $report "  largest edge at $worst_pin"

# Report the TCK insertion to the mux and to the top's registers
set mux_arrival [get_property [get_pins $mux_pin] arrival_max_rise]
if {$mux_arrival eq "" || $mux_arrival eq "INF" || $mux_arrival eq "-INF"} {
  cannot_measure "no TCK arrival at $mux_pin"
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "bbfb_lane"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] == 0} {
  cannot_measure "no register clock pin has a TCK arrival"
}
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [llength $arrivals]}]
set line [format "TCK insertion: %.3f ns to the mux input, %.3f ns mean and %.3f ns largest at %d top registers" \
  $mux_arrival $mean [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
puts "tck: $line"
puts $report $line

close $report
if {$failures > 0} {
  puts "tck: $failures figures FAIL"
  exit 1
}
puts "tck: every figure PASS"
exit 0
