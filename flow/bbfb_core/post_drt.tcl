# Top detailed route end hook

# Count the violations in the router's report
proc route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 350 "route: no violation report $report"
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

# Route again from the routed wires while violations are left
# The band's climb over u_ram1 can leave a few shorts when the router rests
# after three starts, and a further call from those wires closed them: 4
# shorts on Metal5 over u_ram1 at density 0.70 (runs/grades.rst).
set report $::env(REPORTS_DIR)/5_route_drc.rpt
# Each further call takes the stage's own arguments
if {![info exists ::all_args]} {
  utl::error FLW 351 "route: the stage's detailed route arguments are not set"
}
for {set call 1} {$call <= $::env(TOP_ROUTE_MORE_CALLS)} {incr call} {
  set count [route_violations $report]
  if {$count == 0} {
    break
  }
  puts "route: $count violations left, further call $call of $::env(TOP_ROUTE_MORE_CALLS)"
  detailed_route {*}$::all_args
}
puts "route: [route_violations $report] violations left"
