set stage_input 2_6_power_grid.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# NETLIST CLEANUP
# The buffers from synthesis are removed, so that the resizer buffers each net for
# its placed load. Every port gets a buffer of its own beside its pin.
remove_buffers
buffer_ports

# GLOBAL PLACEMENT
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) \
  -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_tns
report_wns

write_db $results_dir/3_1_global_place.odb
