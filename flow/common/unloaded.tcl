# Unloaded buffers

# Take out buffers, inverters and delay cells that drive nothing
# Timing repair can leave a rebuffered copy behind after every load has moved
# to another driver. It then loads its input net and serves no path.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set passes 0

  # Repeat until a pass finds none, since a chain unloads from its end
  while {1} {
    set found 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master] || [$inst isDoNotTouch]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output ne "" && $output ne "NULL"
          && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "" && $output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr found
    }
    incr passes
    incr removed $found
    if {$found == 0} {
      break
    }
  }
  puts "unloaded: removed $removed buffers that drove nothing, in $passes passes"
  return $removed
}
