set stage_input 3_4_detail_place.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# GLOBAL ROUTE
# One global route of the placed design, to judge the pin channels and the
# crossbar rows. Congestion is allowed, so that the map shows where it is.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $reports_dir/congestion.rpt

# FUNCTIONAL TIMING
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports_dir/5_global_route_paths.txt

write_db $results_dir/5_1_global_route.odb
