# Drives fitted to long wires
#
# The repairs buffer the band's long nets with the smallest cells that meet
# the slew limit at their estimate: on the density 0.70 neighbour of release
# 1.3, sg13g2_inv_1 repeaters drove wires up to 1,110 um toward u_ram3
# (runs/core_centre_units.rst, "The neighbours' ECO"). Each buffer or
# inverter of the kit that drives a net longer than a listed length gets at
# least the listed drive: TOP_FIT_DRIVES holds pairs of length in um (half
# perimeter of the net's pins) and drive strength, shortest first. Only a
# driver whose output has less setup slack than the limit is fitted, so that
# the band's pin strips and select corners take no wider cells than timing
# needs. Clock nets and held cells stay as they are. The caller legalizes
# afterwards.

proc fit_drives {pairs {slack_limit ""}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set unread 0
  set longest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [llength $xs] < 2} {
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$driver getMaster] getName] -> kind size]} {
      continue
    }
    if {$slack_limit ne ""} {
      set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {[catch {get_property [get_pins "[$driver getName]/[[$output getMTerm] getName]"] slack_max} slack]} {
        incr unread
        continue
      }
      if {$slack eq "" || $slack eq "INF" || $slack >= $slack_limit} {
        continue
      }
    }
    set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set fitted $size
    foreach {least drive} $pairs {
      if {$length >= $least} {
        set fitted [expr {max($fitted, $drive)}]
      }
    }
    if {$fitted > $size} {
      set master [$db findMaster "sg13g2_${kind}_$fitted"]
      if {$master eq "NULL"} {
        utl::error FLW 340 "drives: the kit has no sg13g2_${kind}_$fitted"
      }
      $driver swapMaster $master
      incr swapped
      set longest [expr {max($longest, $length)}]
    }
  }
  puts [format "drives: %d buffers and inverters on long wires given their fitted drive, the longest wire %.0f um, %d drivers whose slack could not be read" \
    $swapped $longest $unread]
}
