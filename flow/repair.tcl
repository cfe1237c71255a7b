set stage_input 3_2_scan_chains.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# ELECTRICAL REPAIR
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design -verbose

# SETUP REPAIR
# Clocks are still ideal, so only setup is repaired here. Hold waits for the tree.
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
report_tns
report_wns

write_db $results_dir/3_3_repair.odb
