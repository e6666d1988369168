# Band and channel usage at global route

set db_path $::env(STRIP_DB)
set out_dir $::env(STRIP_OUT)
set stage_dbs [expr {[info exists ::env(STRIP_STAGES)] ? $::env(STRIP_STAGES) : ""}]

# Stop on what cannot be measured
proc cannot_measure {message} {
  puts "strip_usage: FAIL $message"
  exit 1
}

# Require every input
foreach file [concat $db_path [lmap stage $stage_dbs {lindex [split $stage =] 1}]] {
  if {![file exists $file]} {
    cannot_measure "no $file"
  }
}
file mkdir $out_dir

# Record the stage at which each instance first appears
# The stages are read one at a time, before the global-routed database.
array set first_stage {}
foreach stage $stage_dbs {
  lassign [split $stage =] stage_name stage_path
  puts "strip_usage: reading stage $stage_name"
  read_db $stage_path
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists first_stage($name)]} {
      set first_stage($name) $stage_name
    }
  }
  ord::clear
}

# Read the global-routed database
read_db $db_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![grt::have_routes]} {
  cannot_measure "$db_path holds no global routes"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  cannot_measure "$db_path holds no gcell grid"
}

# Write the global routes as guides
puts "strip_usage: writing guides"
write_guides $out_dir/routes.guide

set out [open $out_dir/layout.txt w]
puts $out "design [$block getName] [$tech getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Layers and their tracks
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  puts $out "layer [$layer getName] [$layer getRoutingLevel] [$layer getDirection] [$layer getPitch]"
  if {[$layer getDirection] eq "HORIZONTAL"} {
    puts $out "tracks [$layer getName] [$track_grid getGridY]"
  } else {
    puts $out "tracks [$layer getName] [$track_grid getGridX]"
  }
}

# Gcell grid
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $out "gcell_x $grid_x"
puts $out "gcell_y $grid_y"

# Macros and rows
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Router capacity and usage of each gcell
# Usage here counts the wires, the blocked tracks and the adjustment's reserve,
# so the tables take the wires off again with the guides.
puts "strip_usage: writing gcell capacities"
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
for {set y 0} {$y < [llength $grid_y]} {incr y} {
  for {set x 0} {$x < [llength $grid_x]} {incr x} {
    set line "gcell $x $y"
    foreach layer $routing_layers {
      append line " [$layer getName] [expr {int([$grid getCapacity $layer $x $y])}] [expr {int([$grid getUsage $layer $x $y])}]"
    }
    puts $out $line
  }
}

# Instances
foreach inst [$block getInsts] {
  set name [$inst getName]
  set stage [expr {[info exists first_stage($name)] ? $first_stage($name) : "-"}]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $out "inst [$master getName] [$master getType] $x $y [$master getWidth] [$master getHeight] $stage $name"
}

# Connections
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  puts $out "net [$net getSigType] $name"
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    puts $out "pin [$mterm getIoType] [$mterm getSigType] [[$iterm getInst] getName] [$mterm getName]"
  }
  foreach bterm [$net getBTerms] {
    puts $out "port [$bterm getIoType] [$bterm getName]"
  }
}
close $out
puts "strip_usage: wrote $out_dir/layout.txt and $out_dir/routes.guide"
