# Full-height supply columns

# Run every TopMetal1 column over the whole height of the block. The grid generator stops the
# core straps short of each SRAM and lane, so the columns join the band's straps, the SRAM
# grids and the lanes' own straps, which lie on the same columns; they are the supply pins too
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set half_width [expr { round($::env(TOP_STRAP_WIDTH) * $dbu / 2.0) }]
set pitch [expr { round($::env(TOP_STRAP_PITCH) * $dbu) }]
source [file join [file dirname [info script]] columns.tcl]

foreach name {VSS VDD} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  $pin setPlacementStatus FIRM
  set columns 0
  foreach column [supply_columns] {
    lassign $column column_net x
    if { $column_net != $name } {
      continue
    }
    set x1 [expr { $x - $half_width }]
    set x2 [expr { $x + $half_width }]
    odb::dbSBox_create $wire $layer $x1 [$die yMin] $x2 [$die yMax] STRIPE
    odb::dbBox_create $pin $layer $x1 [$die yMin] $x2 [$die yMax]
    incr columns
  }
  puts "Supply columns: $columns on $name"
}

# Thin the rail vias in the pin strips under the fill-table SRAMs
# Every supply column drops a via stack from TopMetal1 to each Metal1 rail,
# and each stack's pads close about three Metal3 and three Metal5 tracks
# along the rail. In the strips, which carry the SRAM pins and the band's
# east-west nets under the SRAMs, that took about two fifths of the
# horizontal tracks. There only every TOP_STRIP_VIA_STEP-th column of each
# supply keeps its stacks; the rails run on to the band's ends and centre.
set step $::env(TOP_STRIP_VIA_STEP)
if { $step > 1 } {
  set strips {}
  set lane_top [[[$block findInst u_lane0] getBBox] yMax]
  foreach inst [$block getInsts] {
    if { [string match "RM_IHPSG13_1P_512x64*" [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend strips [list [$box xMin] $lane_top [$box xMax] [$box yMin]]
    }
  }
  set removed 0
  set kept 0
  foreach name {VSS VDD} offset [list 0 [expr { $pitch / 2 }]] {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set x [$box xCenter]
        set y [$box yCenter]
        set inside 0
        foreach strip $strips {
          lassign $strip x0 y0 x1 y1
          if { $x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1 } {
            set inside 1
          }
        }
        if { !$inside } {
          continue
        }
        set first [expr { round([supply_ground_phase [expr { $x / double($dbu) }]] * $dbu) + $offset }]
        set column [expr { int(round(double($x - $first) / $pitch)) }]
        if { $column % $step == 0 } {
          incr kept
        } else {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "Strip rail vias: kept $kept, removed $removed (every ${step}th column of each supply kept)"
}
