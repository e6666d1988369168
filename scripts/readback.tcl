# Read-back of the hand-off views

set step $::env(READBACK_STEP)
set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set failures 0

# Print one verdict
proc verdict {pass text} {
  global failures level mode corner
  if {!$pass} {
    incr failures
  }
  puts [format "readback: %-4s %s %s %s: %s" [expr {$pass ? "PASS" : "FAIL"}] $level $mode $corner $text]
}

# Stop on what cannot be measured
proc cannot_measure {message} {
  global level mode corner
  puts "readback: FAIL $level $mode $corner: $message"
  exit 1
}

# Run one reading command, failing on its error
proc read_or_fail {what script} {
  if {[catch {uplevel #0 $script} message]} {
    cannot_measure "$what: $message"
  }
}

# Require every input
set inputs [concat $::env(READBACK_LIBS) $::env(READBACK_NETLISTS) $::env(READBACK_SDC) $::env(READBACK_SPEFS)]
foreach file $inputs {
  if {![file exists $file]} {
    cannot_measure "no $file"
  }
}

# Read the corner's Liberty, the kit's first, then the hand-off models
foreach lib $::env(READBACK_LIBS) {
  read_or_fail "reading $lib" [list read_liberty $lib]
}

# Check each hand-off model's library and cell names
# A model's library is named for its level, mode and corner, as its file is.
# A functional mode carries its grade (func_130).
foreach lib $::env(READBACK_MODELS) {
  set library [file rootname [file tail $lib]]
  if {![regexp {^(.+?)_([a-z]+(?:_[0-9]+)?)_([a-z]+)$} $library -> cell model_mode model_corner]} {
    cannot_measure "[file tail $lib] is not named LEVEL_MODE_CORNER"
  }
  set found [get_libs -quiet $library]
  set pass [expr {[llength $found] == 1 && [llength [get_lib_cells -quiet $library/$cell]] == 1 \
    && $model_corner eq $corner && $model_mode eq $mode}]
  verdict $pass "Liberty [file tail $lib] holds library $library with cell $cell"
}

# Link the netlists
foreach netlist $::env(READBACK_NETLISTS) {
  read_or_fail "reading $netlist" [list read_verilog $netlist]
}
if {$step eq "flat"} {
  read_or_fail "linking $level with its lanes" [list link_design -hier $level]
  foreach lane $lanes {
    if {[llength [get_cells -quiet $lane/*]] == 0} {
      cannot_measure "$lane is not linked to the lane netlist"
    }
  }
} else {
  read_or_fail "linking $level" [list link_design $level]
}
set unlinked [lmap cell [get_cells -hierarchical *] {
  expr {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "" ? [continue] : [get_full_name $cell]}
}]
set text "every cell of the netlist has a timing view"
if {[llength $unlinked] > 0} {
  append text ", [llength $unlinked] have none ([lrange $unlinked 0 4])"
}
verdict [expr {[llength $unlinked] == 0}] $text

# Compare the level's own model's pins with the netlist's ports
if {$step ne "flat"} {
  set own [lindex $::env(READBACK_MODELS) 0]
  set library [file rootname [file tail $own]]
  set model_pins [lsort [lmap pin [get_lib_pins -quiet $library/$level/*] {get_name $pin}]]
  set ports [lsort [lmap port [get_ports *] {get_name $port}]]
  set missing [lmap port $ports {expr {$port in $model_pins ? [continue] : $port}}]
  set extra [lmap pin $model_pins {expr {$pin in $ports ? [continue] : $pin}}]
  set text "[file tail $own] pins match the [llength $ports] netlist ports"
  if {[llength $missing] > 0} {
    append text ", [llength $missing] missing ([lrange $missing 0 4])"
  }
  if {[llength $extra] > 0} {
    append text ", [llength $extra] extra ([lrange $extra 0 4])"
  }
  verdict [expr {[llength $ports] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] $text
}

# Read the mode's constraints with CLK_S_PERIOD unset, then the extracted wires
# A lane's wires are read at each of its instances.
verdict [expr {![info exists ::env(CLK_S_PERIOD)]}] \
  "[file tail $::env(READBACK_SDC)] is read with CLK_S_PERIOD unset"
set ::clock_tree_built 1
read_or_fail "reading $::env(READBACK_SDC)" [list read_sdc $::env(READBACK_SDC)]
lassign $::env(READBACK_SPEFS) own_spef lane_spef
read_or_fail "reading $own_spef" [list read_spef $own_spef]
if {$step eq "flat"} {
  foreach lane $lanes {
    read_or_fail "reading $lane_spef at $lane" [list read_spef -path $lane $lane_spef]
  }
}
set_propagated_clock [all_clocks]

# Check that every net with a load is annotated
# Some repair buffers drive no load and have no wire, so they are counted apart.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loadless 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] : 1}]
  if {$loads > 0} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "readback:   unannotated $name"
    }
  } else {
    incr loadless
  }
}
if {![regexp {Found (\d+) unannotated} $report]} {
  cannot_measure "no annotation report"
}
verdict [expr {$unannotated == 0}] \
  "every net with a load is annotated by [file tail $own_spef] ($unannotated not, $loadless drive no load)"

# Check the grade's CLK_S period
if {$::env(READBACK_PERIOD) ne ""} {
  set clock [get_clocks -quiet CLK_S]
  set period [expr {[llength $clock] == 1 ? [get_property $clock period] : "none"}]
  verdict [expr {[string is double -strict $period] && abs($period - $::env(READBACK_PERIOD)) < 0.0005}] \
    "CLK_S period $period ns, the grade's is $::env(READBACK_PERIOD) ns"
}

# Check that each reference pin is a register's clock pin
set text [read [set channel [open $::env(READBACK_SDC)]]]
close $channel
set clock_pins [all_registers -clock_pins]
foreach {-> pattern} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  set pin [get_pins -quiet $pattern]
  set pass [expr {[llength $pin] == 1 && [lsearch -exact [lmap item $clock_pins {get_full_name $item}] \
    [get_full_name $pin]] >= 0}]
  verdict $pass "reference pin $pattern is a register clock pin"
}

# Check that the mode is timed
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict [expr {[string is double -strict $setup] && [string is double -strict $hold]}] \
  "timed, worst setup [format %.3f $setup] ns and hold [format %.3f $hold] ns (not judged here)"

# Measure the worst slack across each lane's boundary
# Paths into a lane end at its pins in the model and run on to its registers
# flat. Paths out of a lane pass its output pins in both.
if {$step ne "read"} {
  set figures {}
  set ends {}
  foreach lane $lanes {
    set inputs [get_pins -quiet $lane/* -filter "direction == input"]
    set inputs [lmap pin $inputs {expr {[get_name $pin] eq "$lane/clk" ? [continue] : $pin}}]
    set outputs [get_pins -quiet $lane/* -filter "direction == output"]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      cannot_measure "$lane has no boundary pins"
    }
    foreach {check delay} {setup max hold min} {
      set into [expr {$step eq "flat" ? "-through" : "-to"}]
      foreach {direction options} [list into [list $into $inputs] out_of [list -through $outputs]] {
        # Take the worst of the path groups
        set path ""
        foreach candidate [find_timing_paths {*}$options -path_delay $delay] {
          if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
            set path $candidate
          }
        }
        if {$path eq ""} {
          cannot_measure "no $check path $direction $lane"
        }
        dict set figures "$check/$direction/$lane" [get_property $path slack]
        dict set ends "$check/$direction/$lane" \
          "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      }
    }
  }
}

# Write the figures of the lane model
if {$step eq "hier"} {
  set channel [open $::env(READBACK_FIGURES) w]
  dict for {name slack} $figures {
    puts $channel "$name $slack"
    puts "readback:   $name [format %.3f $slack] [dict get $ends $name]"
  }
  close $channel
  puts "readback: wrote $::env(READBACK_FIGURES)"
}

# Compare flat timing with the lane model's
if {$step eq "flat"} {
  set margin $::env(READBACK_MARGIN)
  set channel [open $::env(READBACK_FIGURES)]
  set model [dict create {*}[read $channel]]
  close $channel
  set widest 0.0
  dict for {name slack} $figures {
    if {![dict exists $model $name]} {
      cannot_measure "the lane model gave no figure for $name"
    }
    set gap [expr {[dict get $model $name] - $slack}]
    set widest [expr {max($widest, abs($gap))}]
    verdict [expr {abs($gap) <= $margin}] [format "%-24s model %7.3f  flat %7.3f  gap %+.3f ns (margin %.3f)" \
      $name [dict get $model $name] $slack $gap $margin]
    if {abs($gap) > $margin} {
      puts "readback:   flat path [dict get $ends $name]"
    }
  }
  puts [format "readback: widest gap between the lane model and flat timing %.3f ns" $widest]
}

# Give the verdict
if {$failures > 0} {
  puts "readback: $level $mode $corner $step: $failures FAIL"
  exit 1
}
puts "readback: $level $mode $corner $step: every check PASS"
exit 0
