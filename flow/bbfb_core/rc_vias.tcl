# Via resistance of the technology LEF

# The platform's wire RC gives the cut layers a tenth of the resistance that
# the technology LEF gives them, and sign-off extracts with the LEF's. Long top
# nets that change layer many times were then priced 1 to 3 kOhm low, and the
# repairs left small drivers on them (runs/core_eco.rst, "Setup slack from the
# flow to sign-off"). The top takes each cut layer's resistance from the LEF.
proc core_via_resistances {} {
  set resistances {}
  set layer ""
  set lef [open $::env(TECH_LEF)]
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]
              && ![dict exists $resistances $layer]} {
      dict set resistances $layer $ohms
    }
  }
  close $lef
  set cuts {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "CUT" && [dict exists $resistances [$layer getName]]} {
      dict set cuts [$layer getName] [dict get $resistances [$layer getName]]
    }
  }
  if {[dict size $cuts] == 0} {
    error "no cut layer resistance found in $::env(TECH_LEF)"
  }
  return $cuts
}

# Give every corner's estimate the LEF's via resistance, in kOhm, scaled by
# the corner's resistance factor
proc core_vias_set {} {
  set cuts [core_via_resistances]
  foreach {corner factors} $::rc_corner_factors {
    dict for {via ohms} $cuts {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms * 1e-3 * [lindex $factors 0]}]
    }
  }
  puts "rc: via resistance from the technology LEF, [join [lmap {via ohms} $cuts {string cat $via " " $ohms}] {, }] ohm"
}

# Give the database the LEF's via resistance, in ohm, for the extraction
proc core_vias_extraction {} {
  set tech [[ord::get_db] getTech]
  dict for {via ohms} [core_via_resistances] {
    [$tech findLayer $via] setResistance $ohms
  }
  puts "rc: extraction takes the technology LEF's via resistance"
}
