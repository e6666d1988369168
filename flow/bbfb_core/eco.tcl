# Top electrical ECO

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_SOURCE_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(ECO_SOURCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/common/rc_corners.tcl
rc_corners_set
source $::env(PROJECT_ROOT)/flow/bbfb_core/rc_vias.tcl
core_vias_set
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the extracted wires of each corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# Report the misses before the edit
proc eco_report {stage} {
  puts "eco: $stage"
  report_check_types -max_slew -max_capacitance -violators -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
eco_report "before the edit, extracted wires"

# Record each net's pins and places and each cell's master
# A net whose pins change or move loses its wires below, so that the router
# draws it again, while every other net keeps its routed wires.
proc eco_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [eco_net_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Bring the clock tree to the skew schedule on the extracted wires
# The tree is tuned on global-route estimates, and the extracted tree can
# come out a few tens of picoseconds off them (runs/core_eco.rst, "Skew
# schedule on the extracted wires"). The ECO stage measures this layout's
# port registers and root delay buffers one corner a session on the extracted
# wires, as the clock targets time them, and chooses the count of root delay
# buffers to take out or add from those figures (eco_measure.tcl,
# eco_clock_choice.py); this session, with both corners loaded, reads the port
# registers 0.07 ns earlier at the slow corner, so it only applies the choice.
source $::env(PROJECT_ROOT)/flow/common/clock.tcl
source $::env(PROJECT_ROOT)/flow/bbfb_core/clock.tcl

# Take out the given count of root delay buffers, nearest the mux first, or
# add buffers behind the mux for a negative count
proc eco_clock_root {count} {
  set cell $::env(ECO_ROOT_BUFFER_CELL)
  for {set added 0} {$added < -$count} {incr added} {
    # The tree step holds the root buffers; the root net's loads are let go
    # for the insertion and held again
    set root_net [[[[ord::get_db_block] findInst $::env(TOP_CLOCK_ROOT)] findITerm X] getNet]
    set held {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 0
        lappend held [$iterm getInst]
      }
    }
    core_clock_add_root_buffer $cell
    foreach inst [concat $held [core_clock_root_buffers]] {
      $inst setDoNotTouch 1
    }
    puts "eco: added a root delay buffer of $cell"
  }
  for {set removed 0} {$removed < $count} {incr removed} {
    set buffers [core_clock_root_buffers]
    if {[llength $buffers] == 0} {
      utl::error FLW 410 "eco: no root delay buffer left to take out"
    }
    set inst [lindex $buffers end]
    set name [$inst getName]
    # The tree step holds the root buffers, and the buffer's loads move
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [$load isDoNotTouch]} {
        lappend loads $load
        $load setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    core_clock_unbuffer $inst
    foreach load $loads {
      $load setDoNotTouch 1
    }
    puts "eco: took out root delay buffer $name"
  }
  puts "eco: [llength [core_clock_root_buffers]] root delay buffers kept"
}

# Move each listed SRAM's tap to the listed tree net, as instance:net
proc eco_clock_taps {taps} {
  set block [ord::get_db_block]
  foreach entry $taps {
    lassign [split $entry :] inst_name net_name
    set buffer [$block findInst "${inst_name}_early_clock"]
    set net [$block findNet $net_name]
    if {$buffer eq "NULL" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      utl::error FLW 411 "eco: no early clock buffer of $inst_name or no clock net $net_name"
    }
    set input [$buffer findITerm A]
    set old [[$input getNet] getName]
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $net
    $buffer setDoNotTouch $held
    puts "eco: $inst_name moves its tap from $old to $net_name"
  }
}

# The first round edits the tree from the measurements of the routed top;
# a further round, which starts from the first round's extracted product
# (core.mk), leaves the tree as it is
if {$::env(ECO_ROUND) == 1} {
  set choice [string trim [read [open $::env(ECO_CLOCK_CHOICE)]]]
  if {![string is integer -strict $choice]} {
    utl::error FLW 412 "eco: the clock choice $::env(ECO_CLOCK_CHOICE) holds no count"
  }
  eco_clock_root $choice
  eco_clock_taps $::env(ECO_CLOCK_TAPS)

  # Bring each scheduled SRAM whose measured offset strays from plan back
  # towards it, by its tap net and its tap buffers' size (eco_taps.tcl)
  source $::env(PROJECT_ROOT)/flow/bbfb_core/eco_taps.tcl
  eco_tune_taps $::env(ECO_TAPS_SLOW) $::env(ECO_TAPS_FAST) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    $::env(ECO_TAP_WINDOW) $::env(ECO_TAP_REACH) $::env(ECO_TAP_GAIN)
} else {
  puts "eco: round $::env(ECO_ROUND) leaves the clock tree as the first round set it"
}

# Take out the fillers and open the global routes
remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# Repair slew and capacitance on the extracted wires, with a margin
# The misses lie 0.3% to 8% over their limits. A margin of 10% reaches
# every one and few nets besides them, where 30% at global route pushed
# the table SRAM inputs past their setup (runs/core_electrical.rst).
#
# The new nets have no wires yet, so the repair estimates them, and a routed
# net can come out far above that estimate: an sg13g2_buf_1 that the repair
# put before 605 um of wire read 323 fF extracted against its limit of 300 fF
# (runs/core_eco.rst). The smallest buffer and inverter are therefore
# barred from this repair.
set margin $::env(ECO_SLEW_MARGIN)
set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
repair_design -slew_margin $margin -cap_margin $margin -verbose

# Repair setup on the extracted wires
# The global routes can read a path through the crowded strip rows far
# shorter than the router draws it. On the density 0.70 neighbour of release
# 1.4 the reorder buffer's release path, an sg13g2_a22oi_1 and an
# sg13g2_nand4_1 before 638 and 443 um of wire, read +0.103 ns at global route
# and -1.115 ns extracted (runs/grades.rst). The repair acts only on paths
# within ECO_SETUP_MARGIN of a miss, and takes neither of the smallest cells
# barred above. Its new nets are priced on global routes, and on that layout
# extraction read them 0.16 ns later (+0.012 ns repaired, -0.146 ns
# extracted), so the margin covers that.
# The router's own settings for this repair come from the tool folder
# (ECO_TOOL_TCL): there area weighs little against period, since the ECO
# repairs only the paths within its margin on a core with room left.
if {$::env(ECO_TOOL_TCL) ne ""} {
  source $::env(ECO_TOOL_TCL)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Split each tck net whose edge passes the aim
# The tck chain's buffers stand about 233 um apart, but the tree step's
# legalization can stretch a net, to 537 um on the layout of the held strips
# (runs/core_centre_units.rst). A larger driver helps little against that
# much wire, and the legalizer moved one resized driver 130 um away, so a
# buffer of the chain's cell goes halfway along the net instead. The tree step
# holds the chain, and the new buffer is held with it. The new buffer stands
# on the free legal site nearest the middle, held there: on the density 0.70
# neighbour of release 1.4 the legalizer moved one 101 um off the middle, and
# its net read a 0.090 ns edge against the 0.084 ns target (runs/grades.rst).
source $::env(PROJECT_ROOT)/flow/bbfb_core/tck.tcl
set tck_limit $::env(ECO_TCK_SLEW)
set tck_split 0
set tck_spans [tck_occupancy 0]
set tck_fixed_spans [tck_occupancy 1]
set tck_displaced {}
set tck_master [[ord::get_db] findMaster $::env(ECO_TCK_CELL)]
foreach inst [$block getInsts] {
  if {![string match tck_clock_buf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set edge 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach property {slew_max_rise slew_max_fall} {
        set edge [expr {max($edge, [get_property $pin $property])}]
      }
      lappend loads $iterm
    }
  }
  if {$edge <= $tck_limit || [llength $loads] != 1} {
    continue
  }
  lassign [[$inst findITerm X] getAvgXY] ok x0 y0
  lassign [[lindex $loads 0] getAvgXY] ok x1 y1
  set middle [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
  set cells [list [$inst getName] [[[lindex $loads 0] getInst] getName]]
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets [$net getName]]
  insert_buffer -buffer_cell $::env(ECO_TCK_CELL) -net [get_nets [$net getName]] \
    -buffer_name tck_clock_buf -net_name tck_clock -location $middle
  set_dont_touch [get_cells $cells]
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set new [$iterm getInst]
    if {[$iterm isInputSignal]} {
      # Where the rows are full, as along the pin strip, the buffer takes the
      # nearest site clear of fixed cells, and the cells under it are
      # legalized out, as in the tree step
      set site [tck_legal_site tck_spans $tck_master {*}$middle $::env(TOP_TCK_REACH)]
      if {$site eq ""} {
        set site [tck_legal_site tck_fixed_spans $tck_master {*}$middle $::env(TOP_TCK_REACH)]
        if {$site eq ""} {
          utl::error FLW 413 "eco: no site clear of fixed cells within $::env(TOP_TCK_REACH) um of $middle for [$new getName]"
        }
      }
      lassign $site site_x site_y orient
      $new setOrient $orient
      $new setLocation $site_x $site_y
      $new setPlacementStatus FIRM
      set box [$new getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $new && ![$other isFixed] && ![[$other getMaster] isBlock] && [$other isPlaced]
            && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
            && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
          lappend tck_displaced [$other getName]
        }
      }
      set middle [list [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $site_y]]
      set_dont_touch [get_cells [$new getName]]
      set_dont_touch [get_nets [list [[[$inst findITerm X] getNet] getName] [[[$new findITerm X] getNet] getName]]]
      puts [format "eco: %s drives a %.3f ns edge, %s goes at %.1f %.1f" [$inst getName] $edge [$new getName] {*}$middle]
    }
  }
  incr tck_split
}
puts "eco: $tck_split tck nets split, [llength $tck_displaced] cells to move from under the new buffers"

# Drive each listed SRAM input from a buffer right below its pin
# Sign-off's extraction reads a slower edge at the end of a long wire along
# the SRAM's edge than the flow's own does, so repair_design sees no miss
# there. The buffer also takes the net's other loads within 50 um of the pin.
foreach pin $::env(ECO_PIN_BUFFERS) {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 400 "eco: no pin $pin"
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    lassign [$load getAvgXY] ok x y
    if {[$load isInputSignal] && abs($x - $pin_x) + abs($y - $pin_y) <= [ord::microns_to_dbu 50.0]} {
      lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  set name eco_pin_buffer[incr pin_buffers]
  insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER_CELL) -load_pins [get_pins $loads] -buffer_name $name \
    -net_name $name -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] - 6.0}]]
  puts "eco: $name drives [join $loads {, }]"
}

# Give each listed cell, or the driver of each listed net, a stronger master
# Sign-off reads more wire on these nets than the flow does: a table read
# register's output at 334 fF against its 300 fF, and an SRAM data pin at a
# 0.613 ns edge against 0.595 ns (runs/core_eco.rst).
foreach entry $::env(ECO_RESIZE) {
  lassign [split $entry :] name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 403 "eco: no cell or net $name"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  replace_cell [get_cells [$inst getName]] $master
  puts "eco: [$inst getName] is now $master"
}

# Take out the repair's unloaded buffers
source $::env(PROJECT_ROOT)/flow/common/unloaded.tcl
remove_unloaded_buffers

# Keep the rows beside the fill-table SRAMs' side edges free
# A cell whose NWell, 0.24 um past its edge, stops short of an SRAM's west or
# east edge by less than 1.8 um leaves a PWell sliver between the two NWells
# (NW.b1 at the west end of u_ram0 in release 1.3). A 3 um blockage beside
# each side edge stays until the rows are filled, and the cells inside it are
# legalized out.
set side_gap [ord::microns_to_dbu 3.0]
set side_blockages {}
set side_cells {}
foreach sram [$block getInsts] {
  if {![string match "RM_IHPSG13_1P_512x64*" [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  foreach {x1 x2} [list [expr {[$box xMin] - $side_gap}] [$box xMin] [$box xMax] [expr {[$box xMax] + $side_gap}]] {
    lappend side_blockages [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$cell xMax] > $x1 && [$cell xMin] < $x2
          && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        lappend side_cells [$inst getName]
      }
    }
  }
}
puts "eco: [llength $side_cells] cells beside the fill-table SRAMs' side edges move out"

# Hold every cell that the repair left alone, legalize the new and resized
# ones, and take the wires off each net whose pins changed or moved
proc eco_legalize {masters signatures free} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && $name ni $free} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "eco: held [llength $held] cells; the repair added or resized the rest of the movable ones"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [eco_net_signature $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
      puts "eco: reroute $name"
    }
  }
  puts "eco: $touched nets to route again"

  # Fill the rows with decap ahead of the router, as the route stage does
  filler_placement -prefix DECAP_ $::env(TOP_DECAP_CELLS)
  global_connect
}

# Close the global routes, route in detail, and repair antennas on the new
# wires, each round keeping 30% below the ratio as the global-route hook does
proc eco_route {} {
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  # Route again from the routed wires while violations are left, as the
  # route stage does (post_drt.tcl)
  for {set call 1} {$call <= $::env(TOP_ROUTE_MORE_CALLS)} {incr call} {
    set count [eco_route_violations $::env(REPORTS_DIR)/eco_route_drc.rpt]
    if {$count == 0} {
      break
    }
    puts "eco: $count route violations left, further call $call of $::env(TOP_ROUTE_MORE_CALLS)"
    detailed_route {*}$route_args
  }
  puts "eco: [eco_route_violations $::env(REPORTS_DIR)/eco_route_drc.rpt] route violations left"
}

# Count the violations in the router's report
proc eco_route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 414 "eco: no violation report $report"
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

eco_legalize $masters $signatures [concat $side_cells $tck_displaced]
eco_route

# Fill the rows again and join every cell to the supplies
filler_placement $::env(FILL_CELLS)
foreach blockage $side_blockages {
  odb::dbBlockage_destroy $blockage
}
global_connect
check_placement -verbose

# Report the estimate after the edit
estimate_parasitics -global_routing
eco_report "after the edit, global-route estimate on the new nets"

# Write the database where the stock final step reads it
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
