# Outline sizing

# Sum the standard-cell area as it will stand after the scan swap
proc outline_cell_area {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Sum the area of the tie cells that the flow adds, one for each tied pin
proc outline_tie_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set area [expr {$area + max(0, $loads - 1) * $size}]
      }
    }
  }
  return $area
}

# Sum the macro footprints
proc outline_macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Round up to a grid
proc outline_grid {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Round to the nearest point of a grid
proc outline_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
