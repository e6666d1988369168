# Shared tie cells

# Keep the buffers that share a tie cell
# Synthesis puts tied pins in groups behind one buffer after a tie cell. The
# stock flow removes every buffer ahead of timing-driven placement, which would
# give each tied pin a tie cell of its own again, so these buffers are marked
# dont_touch first. A buffer that drives a port stays free, since the scan
# stitching removes the tied scan outputs' buffers. ties_regroup replaces the
# groups once the cells are placed.
proc ties_keep_buffers {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          continue
        }
        set output [[$cell findITerm X] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          set_dont_touch [$cell getName]
          incr kept
        }
      }
    }
  }
  puts "ties: keeping $kept buffers behind tie cells"
}

# Find the pins that a tie cell ties, directly or through a group buffer
# Returns {pins buffers}: each pin as {iterm x y owner}, where owner names a
# macro and is empty for a standard cell. A net that reaches a port is left
# as it stands.
proc ties_tied_pins {tie} {
  set pins {}
  set buffers {}
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $tie || ![$load isInputSignal]} {
        continue
      }
      set output [expr {[string match sg13g2_buf_* [[$cell getMaster] getName]] ? [[$cell findITerm X] getNet] : "NULL"}]
      if {$output eq "NULL"} {
        lappend loads $load
      } elseif {[llength [$output getBTerms]] == 0} {
        lappend buffers $cell
        foreach behind [$output getITerms] {
          if {[$behind getInst] ne $cell && [$behind isInputSignal]} {
            lappend loads $behind
          }
        }
      }
    }
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set cell [$load getInst]
      set owner [expr {[[$cell getMaster] isBlock] ? [$cell getName] : ""}]
      lappend pins [list $load [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $owner]
    }
  }
  return [list $pins $buffers]
}

# Cut pins into clusters of nearby pins
# Each cluster starts at the westmost free pin and takes its nearest free
# pins of the same owner within reach microns, up to fanout pins in all.
proc ties_cluster {pins fanout reach} {
  set sorted [lsort -real -index 1 [lsort -real -index 2 $pins]]
  set count [llength $sorted]
  set used [lrepeat $count 0]
  set clusters {}
  for {set first 0} {$first < $count} {incr first} {
    if {[lindex $used $first]} {
      continue
    }
    lset used $first 1
    lassign [lindex $sorted $first] seed x y owner
    set near {}
    for {set next [expr {$first + 1}]} {$next < $count} {incr next} {
      lassign [lindex $sorted $next] iterm pin_x pin_y pin_owner
      if {$pin_x - $x > $reach} {
        break
      }
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {![lindex $used $next] && $pin_owner eq $owner && $distance <= $reach} {
        lappend near [list $distance $next]
      }
    }
    set members [list [lindex $sorted $first]]
    foreach item [lrange [lsort -real -index 0 $near] 0 [expr {$fanout - 2}]] {
      lset used [lindex $item 1] 1
      lappend members [lindex $sorted [lindex $item 1]]
    }
    lappend clusters $members
  }
  return $clusters
}

# Find the first box that a cell at x, y overlaps, or nothing
proc ties_overlap {x y width height boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# Move a cell's origin out of macros and placement blockages, into the core
# A cell inside a box leaves it by the nearest side that lands in no other box.
proc ties_free_location {x y width height} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set boxes [lmap box $boxes {
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}
  }]
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [expr {[ord::dbu_to_microns [$core xMax]] - $width}]
  set core_y1 [expr {[ord::dbu_to_microns [$core yMax]] - $height}]
  set x [expr {min(max($x, $core_x0), $core_x1)}]
  set y [expr {min(max($y, $core_y0), $core_y1)}]
  for {set round 0} {$round < 4} {incr round} {
    set box [ties_overlap $x $y $width $height $boxes]
    if {$box eq ""} {
      break
    }
    lassign $box x0 y0 x1 y1
    set sides [lsort -real -index 0 [list \
      [list [expr {$x + $width - $x0}] [expr {$x0 - $width}] $y] \
      [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y + $height - $y0}] $x [expr {$y0 - $height}]] \
      [list [expr {$y1 - $y}] $x $y1]]]
    set moves {}
    foreach side $sides {
      lassign $side distance side_x side_y
      if {$side_x >= $core_x0 && $side_x <= $core_x1 && $side_y >= $core_y0 && $side_y <= $core_y1} {
        lappend moves [list $side_x $side_y]
      }
    }
    if {[llength $moves] == 0} {
      break
    }
    lassign [lindex $moves 0] x y
    foreach move $moves {
      if {[ties_overlap {*}$move $width $height $boxes] eq ""} {
        lassign $move x y
        break
      }
    }
  }
  return [list $x $y]
}

# Regroup tied pins by location, a tie cell beside each cluster
# Synthesis groups tied pins by name, eight behind one buffer, so a group can
# run along a whole SRAM edge or across the block, and its buffer then drives
# hundreds of microns of wire. Once the cells are placed, every tied pin
# leaves its group, and each cluster of nearby pins of one value and one
# macro gets a tie cell of its own beside it. The tie cell drives the pins
# directly, at most fanout of them within reach microns of the cluster's
# first pin. The group buffers and tie cells left without a load are removed.
proc ties_regroup {fanout reach} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Collect the tied pins of each tie cell master
  set ties {}
  set buffers {}
  set tied {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      continue
    }
    lassign [ties_tied_pins $inst] pins behind
    if {[llength $pins] == 0} {
      continue
    }
    lappend ties $inst
    lappend buffers {*}$behind
    dict lappend tied $master {*}$pins
  }
  if {[dict size $tied] == 0} {
    utl::error FLW 250 "ties: no tied pins to regroup"
  }

  # Free the group buffers for removal
  foreach inst [concat $ties $buffers] {
    unset_dont_touch [$inst getName]
  }

  # Give each cluster a tie cell beside it
  set index 0
  set clusters 0
  set farthest 0.0
  set pin_count 0
  dict for {master pins} $tied {
    set tie_master [$db findMaster $master]
    set width [ord::dbu_to_microns [$tie_master getWidth]]
    set height [ord::dbu_to_microns [$tie_master getHeight]]
    set output [lindex [lmap mterm [$tie_master getMTerms] {
      expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
    }] 0]
    foreach members [ties_cluster $pins $fanout $reach] {
      while {[$block findInst "tie_cluster$index"] ne "NULL" || [$block findNet "tie_cluster${index}_net"] ne "NULL"} {
        incr index
      }
      set name "tie_cluster$index"
      set net [odb::dbNet_create $block "${name}_net"]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign $member iterm x y owner
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre_x [expr {$sum_x / [llength $members]}]
      set centre_y [expr {$sum_y / [llength $members]}]
      foreach member $members {
        lassign $member iterm x y owner
        set farthest [expr {max($farthest, abs($x - $centre_x) + abs($y - $centre_y))}]
      }

      # Place the tie cell at the pins' centre, out of macros and blockages
      set tie [odb::dbInst_create $block $tie_master $name]
      [$tie findITerm $output] connect $net
      [$tie findITerm VDD] connect [$block findNet VDD]
      [$tie findITerm VSS] connect [$block findNet VSS]
      lassign [ties_free_location [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}] $width $height] x y
      $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $tie setPlacementStatus PLACED
      incr pin_count [llength $members]
      incr clusters
      incr index
    }
  }

  # Remove the group buffers, then the tie cells, that drive nothing now
  set removed 0
  foreach inst [concat [lsort -unique $buffers] $ties] {
    set busy 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set busy 1
        }
      }
    }
    if {$busy} {
      continue
    }
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  puts [format "ties: %d tied pins in %d clusters of at most %d within %.0f um, each pin at most %.1f um from its cluster's centre" \
    $pin_count $clusters $fanout $reach $farthest]
  puts "ties: removed $removed group buffers and tie cells that drove nothing"
}
