# Fill-table SRAM inputs
#
# The logic that drives each fill-table SRAM's address, enables, bit masks
# and write data, where it serves that SRAM alone, stands at the SRAM. The
# global placer weighs a cell by its nets, and the read row and the bus
# registers that feed all four SRAMs pull such a cell toward the band's
# centre: on the density 0.70 neighbour of release 1.3 it left u_ram3's
# address logic 1.6 mm from the SRAM, behind sg13g2_inv_1 repeaters on wires
# up to 1,110 um, and the path missed setup by 0.549 ns after the ECO
# (runs/core_centre_units.rst, "The neighbours' ECO"). Here each such cell
# moves to the strip under its SRAM, below the pins that it drives, and the
# shared nets into it are then long wires from the centre, which the repair
# buffers. The legalizer puts the cells on sites near their points.
#
# A cell serves one SRAM alone when every load of its outputs is an input of
# that SRAM or of a cell that does. The walk goes back from the pins up to
# TOP_TABLE_INPUT_DEPTH cells, registers included, and stops at a cell with a
# load elsewhere.

if {$::env(TOP_TABLE_INPUT_DEPTH) == 0} {
  return
}

set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set input_pins {A_ADDR* A_MEN A_WEN A_REN A_BM* A_DIN*}

# Whether every load of a cell's outputs is in the given set of pins and cells
proc table_input_serves {inst sram owned} {
  set any 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      set any 1
      set owner [$load getInst]
      if {$owner ne $sram && ![dict exists $owned [$owner getName]]} {
        return 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return $any
}

set moved_total 0
foreach bank {0 1 2 3} {
  set sram [$block findInst u_table.u_ram$bank.u_macro]
  if {$sram eq "NULL"} {
    error "table inputs: no u_table.u_ram$bank.u_macro"
  }
  set sram_bottom [ord::dbu_to_microns [[$sram getBBox] yMin]]

  # Drivers of the SRAM's inputs, with the pin each serves
  set owned [dict create]
  set front {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    set match 0
    foreach pattern $input_pins {
      if {[string match $pattern $pin]} {
        set match 1
      }
    }
    if {!$match || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        if {![[$inst getMaster] isBlock] && ![$inst isFixed] && [table_input_serves $inst $sram $owned]} {
          dict set owned [$inst getName] $pin_x
          lappend front $inst
        }
      }
    }
  }

  # Walk back through the cells that serve only these
  for {set depth 1} {$depth < $::env(TOP_TABLE_INPUT_DEPTH) && [llength $front] > 0} {incr depth} {
    set next {}
    foreach inst $front {
      set x [dict get $owned [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {CLOCK POWER GROUND}} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          if {[dict exists $owned [$source getName]] || [[$source getMaster] isBlock] || [$source isFixed]} {
            continue
          }
          if {[table_input_serves $source $sram $owned]} {
            dict set owned [$source getName] $x
            lappend next $source
          }
        }
      }
    }
    set front $next
  }

  # Move each cell below the pins it serves, three rows under the SRAM,
  # where the output registers hold the two rows right under it
  set distance 0.0
  set moved 0
  dict for {name pin_x} $owned {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {$pin_x - [ord::dbu_to_microns [[$inst getMaster] getWidth]] / 2.0}]
    set y [expr {$sram_bottom - 3 * $row_height}]
    set from_x [ord::dbu_to_microns [$box xMin]]
    set from_y [ord::dbu_to_microns [$box yMin]]
    set distance [expr {max($distance, abs($x - $from_x) + abs($y - $from_y))}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr moved
  }
  incr moved_total $moved
  puts [format "Fill table: %d cells that serve only u_ram%d's inputs moved under it, the farthest by %.0f um" $moved $bank $distance]
}
if {$moved_total == 0} {
  error "table inputs: no cell serves one fill-table SRAM's inputs alone"
}
