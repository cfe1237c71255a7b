# ROUTING CHECK
# The router's checker, run on a written database in a session that has not
# routed, so that its markers rest on the wires and not on a routing
# session's state. The stage runs it on the base before the ECO and on the
# revision, and compares the two (scripts/compare_markers.py).
read_db $::env(ECO_CHECK_DATABASE)
drt::check_drc -output_file $::env(ECO_CHECK_REPORT)
if {![file exists $::env(ECO_CHECK_REPORT)]} {
  error "eco check: the checker wrote no report"
}
