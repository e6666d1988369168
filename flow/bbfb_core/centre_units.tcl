# Centre units out of the pin strips
# The scheduler, crossbar and reorder buffer talk to the lanes, whose pins all
# face the centre of the band (doc/plan.rst, "Floorplan"). The global placer
# keeps them there only while its target density holds the centre's logic: at
# 0.70 the reorder buffer spread into the strip under u_ram2, whose buses and
# climbs then did not route (runs/core_plain_channels.rst). A placement region
# cannot hold them, since the placer fences every other cell out of a region
# (GPL-0301: the rest, 111% of the area left outside the centre). So, once
# global placement ends, each of their cells that stands in a strip is
# mirrored about the strip's end into the centre, which keeps the order of
# the spilled cells, and the legalizer then finds their rows
# (runs/core_centre_units.rst).
#
# Registers carry their unit in their names. A gate belongs to the units when
# every load of its output cone, up to the next registers or macro pins, is a
# register of TOP_CENTRE_UNITS or a lane pin, and at least one is a register.

set block [ord::get_db_block]
set centre_units $::env(TOP_CENTRE_UNITS)

proc centre_is_register { master } {
  return [regexp {^sg13g2_(s?df|dl)} [$master getName]]
}

# Units that an instance's outputs reach: unit names, "lane" for a lane pin and
# "other" for anything else (another macro, a port, a register of no unit)
array unset ::centre_reach
proc centre_reach { inst } {
  set key [$inst getId]
  if { [info exists ::centre_reach($key)] } {
    return $::centre_reach($key)
  }
  # A cone that loops back counts as other
  set ::centre_reach($key) {other}
  set reach {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      lappend reach other
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set target [$load getInst]
      set master [$target getMaster]
      if { [$master isBlock] } {
        lappend reach [expr { [$master getName] eq "bbfb_lane" ? "lane" : "other" }]
      } elseif { [centre_is_register $master] } {
        set name [string map {\\ ""} [$target getName]]
        lappend reach [expr { [regexp {^(u_[a-z_]+)\.} $name -> unit] ? $unit : "other" }]
      } else {
        lappend reach {*}[centre_reach $target]
      }
    }
  }
  set reach [lsort -unique $reach]
  set ::centre_reach($key) $reach
  return $reach
}

proc centre_member { inst units } {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if { [centre_is_register $master] } {
    return [expr { [regexp {^(u_[a-z_]+)\.} $name -> unit] && $unit in $units }]
  }
  set reach [centre_reach $inst]
  if { [llength $reach] == 0 || $reach eq "lane" } {
    return 0
  }
  foreach unit $reach {
    if { $unit ne "lane" && $unit ni $units } {
      return 0
    }
  }
  return 1
}

# The centre lies between the pairs' inner SRAMs; the strips lie under the SRAMs
set centre_west [[[$block findInst u_table.u_ram1.u_macro] getBBox] xMax]
set centre_east [[[$block findInst u_table.u_ram2.u_macro] getBBox] xMin]
set strip_top [[[$block findInst u_table.u_ram1.u_macro] getBBox] yMin]

set members 0
set moved 0
set moved_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { ![centre_member $inst $centre_units] } {
    continue
  }
  incr members
  set box [$inst getBBox]
  if { [$box yMin] >= $strip_top } {
    continue
  }
  if { [$box xMax] > $centre_east } {
    set x [expr { 2 * $centre_east - [$box xMax] }]
  } elseif { [$box xMin] < $centre_west } {
    set x [expr { 2 * $centre_west - [$box xMin] - [$master getWidth] }]
  } else {
    continue
  }
  # A cell spilled further than the centre is wide stays at its far side
  set x [expr { max($centre_west, min($x, $centre_east - [$master getWidth])) }]
  $inst setLocation $x [$box yMin]
  incr moved
  set moved_area [expr { $moved_area + [$master getWidth] * double([$master getHeight]) }]
}
if { $members < 1000 } {
  error "centre units: only $members cells of $centre_units found"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Centre units: %d cells of %s, %d of them (%.0f um2) moved from the strips into the centre" \
  $members $centre_units $moved [expr { $moved_area / $dbu / $dbu }]]
