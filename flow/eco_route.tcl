# A later attempt starts from the database that the one before it wrote.
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
set stage_input [expr {$attempt > 1 ? "6_1_eco_retry.odb" : "6_1_eco_place.odb"}]
source $::env(FLOW_SCRIPTS)/open.tcl

# DETAILED ROUTE
# The router keeps its own copy of the design from one call to the next in a
# session, and does not see wires removed in between. The revision is
# therefore routed once, in a session of its own, and the nets that kept their
# wires stay as they are unless the router has to move them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_arguments [list -output_drc $reports_dir/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1]

# A bounded route, for diagnosis, stops after the given iteration and keeps
# its violations.
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  lappend route_arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
set start [clock seconds]

# On routed databases the router has stopped on a pin of an untouched net
# that it found no access point for (DRT-1231, runs r14 and r17). That net
# then loses its wires too, and the make rule starts the route again in a
# new session (exit code 3), since a second call here would carry the
# router's state over.
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_arguments} message]
set route_output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
  if {[llength $pins] == 0 || $attempt >= 3} {
    error "eco route: detailed route failed: $message"
  }
  set access_nets [open $reports_dir/eco_access_nets.txt a]
  foreach {_ pin} $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco route: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $access_nets "[$net getName] $pin attempt $attempt"
    puts "eco route: attempt $attempt stopped at $pin, whose net [$net getName] loses its wires"
  }
  close $access_nets
  write_db $results_dir/6_1_eco_retry.odb
  exit 3
}

# ANTENNAS
set antenna_report $reports_dir/eco_antennas.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
set antenna_round 0
while {$antenna_violations > 0 && $antenna_round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  incr antenna_round
  puts "eco route: antenna repair, round $antenna_round: $antenna_violations nets"
  repair_antennas
  detailed_route {*}$route_arguments
  set antenna_violations [check_antennas -report_file $antenna_report]
}

set route_violations [detailed_route_num_drvs]
set report [open $reports_dir/eco_route.txt w]
puts $report "routing violations: $route_violations"
puts $report "antenna violations: $antenna_violations after $antenna_round repair rounds"
puts $report "route time of attempt $attempt: [expr {[clock seconds] - $start}] s"
close $report
write_db $results_dir/6_2_eco_route.odb

if {$route_violations > 0 || $antenna_violations > 0} {
  error "eco route: $route_violations routing and $antenna_violations antenna violations remain"
}
if {![design_is_routed -verbose]} {
  error "eco route: some nets are not routed"
}
