# Scan flop swap and chain stitching

# Name the scan twin of a flop master, or nothing
proc scan_twin {master} {
  if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> only_q drive]} {
    return "sg13g2_sdfrbp${only_q}_${drive}"
  }
  return ""
}

# Tell whether an instance name matches one of the patterns
proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find a net driven by a tie-low cell, or NULL
proc scan_tie_low_net {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
      continue
    }
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# Swap every flop for its scan twin, with scan enable and scan input tied low
# The first stage of a synchronizer matches one of the excluded patterns and
# keeps its plain flop, so no chain ends on it.
proc scan_swap_flops {excluded} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find a tie-low net to reuse
  # The scan pins join a net that a tie cell already drives, so the swap adds
  # no cell. Only a design without one gets a tie cell of the swap's own.
  set tie_net [scan_tie_low_net]
  if {$tie_net eq "NULL"} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie_low]
    set tie_net [odb::dbNet_create $block scan_tie_low]
    [$tie findITerm L_LO] connect $tie_net
  }
  puts "scan: tying scan enable and scan input to [$tie_net getName]"

  # Collect the flops first, since the loop below replaces instances
  set flops {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    if {[scan_excluded [$inst getName] $excluded]} {
      puts "scan: keeping [$inst getName] out of the chains"
      continue
    }
    lappend flops [list $inst $twin]
  }

  # Replace each flop by its twin under the same name and nets
  foreach pair $flops {
    lassign $pair inst twin
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $tie_net
    [$scan_inst findITerm SCD] connect $tie_net
  }
  puts "scan: swapped [llength $flops] flops for their scan twins"
  return [llength $flops]
}

# Find the net of a port, creating one if the port has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 201 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with its driver and the logic before it
# The RTL ties each scan output low, and that tie, with any port buffer after
# it, is left without a load once a chain drives the port.
proc scan_remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan: removing [$inst getName], which now drives nothing"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dangling $input
  }
}

# Order the scan flops along rows of a band height, west to east and back
proc scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}

# Stitch the scan flops into balanced chains by location
# Chain c runs from port scan_in[c] to port scan_out[c], and every scan enable
# pin joins port scan_en. A tie cell that the swap made is removed afterwards.
proc scan_stitch {chains band report} {
  set block [ord::get_db_block]

  # Collect the placed scan flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  if {$count == 0} {
    utl::error FLW 202 "scan: no scan flops to stitch"
  }
  set ordered [scan_order $flops $band]

  # Join every scan enable
  set enable_net [scan_port_net scan_en]
  foreach inst $ordered {
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    $iterm connect $enable_net
  }

  # Cut the order into chains of nearly equal length
  set file [open $report w]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($count - $start) / ($chains - $chain)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    # Link scan input, flops and scan output
    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set iterm [$inst findITerm SCD]
      $iterm disconnect
      $iterm connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
        [$inst findITerm Q] connect $previous
      }
    }

    # Drive the scan output from the last flop
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
      scan_remove_dangling $old
    }

    # Record the chain
    puts "scan: chain $chain has [llength $members] flops"
    puts $file "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] length [llength $members]"
    foreach inst $members {
      puts $file "  [$inst getName]"
    }
  }
  close $file

  # Remove the tie of the swap, if it made one
  set tie_net [$block findNet scan_tie_low]
  if {$tie_net ne "NULL"} {
    scan_remove_dangling $tie_net
  }
}

# Tell whether a port's net runs through one buffer of its own
proc scan_port_buffered {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] != 1 || [llength $iterms] != 1} {
    return 0
  }
  return [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

# Put a buffer between each scan port and the chain's flops
# The flow buffers its ports before global placement, and the stitching then
# joins the scan ports straight to the chains' first and last flops. Each
# port that meets logic gets a buffer beside its pin, which detailed placement
# legalizes and repair sizes.
proc scan_buffer_ports {patterns cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 203 "scan: no cell $cell"
  }
  set core [$block getCoreArea]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![scan_excluded $name $patterns] || [$bterm getNet] eq "NULL" || [scan_port_buffered $bterm]} {
      continue
    }
    set net [$bterm getNet]
    set base [string map {[ _ ] {}} $name]

    # Split the port's net at a new buffer
    set buffer [odb::dbInst_create $block $master "${base}_buffer"]
    set inner [odb::dbNet_create $block "${base}_buffered"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    } else {
      $bterm disconnect
      $bterm connect $inner
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]

    # Place it inside the core beside the pin
    lassign [$bterm getFirstPinLocation] ok x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: buffered port $name"
    incr buffered
  }
  puts "scan: buffered $buffered scan ports"
}
