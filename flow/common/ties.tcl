# Shared tie cells

# Keep the buffers that share a tie cell
# Synthesis puts tied pins in groups behind one buffer after a tie cell. The
# stock flow removes every buffer ahead of timing-driven placement, which would
# give each tied pin a tie cell of its own again, so these buffers are marked
# dont_touch first. A buffer that drives a port stays free, since the scan
# stitching removes the tied scan outputs' buffers.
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
