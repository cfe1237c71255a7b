set stage_input 3_3_repair.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "placement: $violations cells are not legally placed"
}

# SUPPLIES
# Port, repair and scan buffers came after the grid, so the supply rules that
# the grid stage stored are applied again. Every supply pin must then be on its
# net, and every cell on rails that reach the block's supply pins.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "supplies: $open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[regexp {[Ww]arning[^\n]*} $setup_messages message]} {
  error "constraints: $message"
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# FUNCTIONAL TIMING
# The figures that count hold the scan controls low, as sign-off's func mode does.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports_dir/3_place_paths.txt

write_db $results_dir/3_4_detail_place.odb
