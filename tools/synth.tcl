# Synthesis script

# Read the arguments
# Words come as option and value pairs: -top, -out, -sdc, -threads, and the
# repeated -lib, -lef, -rtl, -blackbox, -dont_use, -free and -sdc_dir.
set top ""
set out ""
set sdc ""
set threads 4
set libs {}
set lefs {}
set sources {}
set boxes {}
set barred {}
set freed {}
set sdc_dirs {}
foreach {option value} $argv {
  switch -- $option {
    -top { set top $value }
    -out { set out $value }
    -sdc { set sdc $value }
    -threads { set threads $value }
    -lib { lappend libs $value }
    -lef { lappend lefs $value }
    -rtl { lappend sources $value }
    -blackbox { lappend boxes $value }
    -dont_use { lappend barred $value }
    -free { lappend freed $value }
    -sdc_dir { lappend sdc_dirs $value }
    default { error "synth.tcl: unknown option $option" }
  }
}
foreach name {top out sdc} {
  if {[set $name] eq ""} {
    error "synth.tcl: -$name is missing"
  }
}
file mkdir $out
puts "synthesis: $top from [llength $sources] files, [llength $boxes] black boxes, $threads threads"

# Pin the thread count
set_thread_count $threads

# Read the libraries
# The first Liberty sets the time unit, so the slow standard cells come first
# and the SRAM views last. The technology LEF replaces the wire-load model,
# which otherwise doubles the estimated area.
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}

# Bar cells
# gatesyn bars the clock gate sg13g2_slgcp_1 by default, but the clock gate
# wrapper instantiates it, so the cells given by -free are freed again.
if {[llength $barred] > 0} {
  set_dont_use $barred
}
if {[llength $freed] > 0} {
  unset_dont_use $freed
}

# Share tie cells
# Tied pins come in groups of eight behind one buffer after the tie cell. The
# layout gives each load of a tie cell a tie cell of its own, so a group costs
# one tie cell and one buffer instead of eight tie cells. Eight is the
# library's fanout limit.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared -group 8

# Keep registers as written
# Registers keep their names and polarity, so the RTL sign-off check and the
# equivalence checker pair every register of the source with one cell.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
link_design $top

# Read the constraints
# A constraint file may source helpers from the folders named by -sdc_dir.
set read_dirs {}
foreach folder $sdc_dirs {
  lappend read_dirs -read_dir $folder
}
read_sdc {*}$read_dirs $sdc

# Build the netlist
# The stages folder gives the equivalence checker its hints.
synthesize -effort medium -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_design_area > $out/area.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
report_design_area
report_wns -max
puts "synthesis: wrote $out/$top.v"
