# Top global route start hook

# Estimate each corner's wires
source $::env(PROJECT_ROOT)/flow/common/rc_corners.tcl
rc_corners_set
source $::env(PROJECT_ROOT)/flow/bbfb_core/rc_vias.tcl
core_vias_set

# Set the layer adjustments and signal layers
source $::env(FASTROUTE_TCL)

# Route the clock trunks on Metal4 and Metal5
# The clock tree step priced the trunks on these layers.
set_routing_layers -clock Metal4-Metal5

# Put an antenna diode beside each lane input and each gate that a lane drives
# The lane's abstract carries no gate area for the wires that the top adds to
# its inputs, and the top's own check cannot see the gates behind them, so
# the rule can break in the merged layout while the top's check passes.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set centre_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2.0}]
set diodes 0

proc place_diode {name net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$diode findITerm A] connect $net
  $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $diode setPlacementStatus PLACED
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "bbfb_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {

      # Stand beside the lane's pin, on the band's side
      lassign [$iterm getAvgXY] ok x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      set y [expr {$y < $centre_y ? $y + 1.0 : $y - 4.8}]
      place_diode "[$lane getName]_[string map {[ _ ] {}} $pin]_antenna" $net $x $y
      incr diodes
    } else {

      # Stand beside each gate that the lane's output drives
      set index 0
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $lane || ![$load isInputSignal] || [[$cell getMaster] isBlock]} {
          continue
        }
        lassign [$cell getLocation] x y
        place_diode "[$lane getName]_[string map {[ _ ] {}} $pin]_antenna$index" $net \
          [expr {[ord::dbu_to_microns $x] + 1.44}] [ord::dbu_to_microns $y]
        incr index
        incr diodes
      }
    }
  }
}
puts "antenna: $diodes diodes beside the lanes' inputs and the gates that the lanes drive"

# Join the diodes to the supplies and legalize them
global_connect
detailed_placement
check_placement -verbose
