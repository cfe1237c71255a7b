set stage_input 6_2_eco_route.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# ROUTING CHECK
# The router's checker, run on the written database in a session that has
# not routed, so that its count does not rest on the routing session's state.
drt::check_drc -output_file $reports_dir/eco_check_drc.rpt
set markers 0
set boxes 0
set channel [open $reports_dir/eco_check_drc.rpt]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {[string match "bbox = *" $line]} {
    incr boxes
  } elseif {$line ne "" && ![string match "srcs:*" $line]} {
    error "eco check: unread line in the checker's report: $line"
  }
}
close $channel
if {$boxes != $markers} {
  error "eco check: $markers violations but $boxes boxes in the checker's report"
}
set report [open $reports_dir/eco_check.txt w]
puts $report "routing check on 6_2_eco_route.odb: $markers violations"
close $report
puts "eco check: $markers violations"
if {$markers > 0} {
  error "eco check: $markers routing violations, see $reports_dir/eco_check_drc.rpt"
}
