set ::clock_tree_built 1
set flow_corners {SS FF}
set stage_input 6_2_eco_route.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# FILLER CELLS
# The same spacers as the base's fill stage. Its fill differs from the base's
# only where a new cell stands.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE_SPACER"} {
      continue
    }
    set metal 0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getType] eq "ROUTING"} {
        incr metal
      }
    }
    if {$metal == 0} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
set violations [check_placement -verbose]
if {$violations > 0} {
  error "eco final: $violations cells are not legally placed after fill"
}

# SUPPLIES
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
  error "eco final: $open_pins supply pins are not connected"
}

# RESULTS
# As the base's final stage writes them.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pg.v
set_case_analysis 0 [get_ports {scan_en test_mode}]
write_sdc -no_timestamp $results_dir/6_final.sdc
write_def $results_dir/6_final.def
write_db $results_dir/6_final.odb

# SLACK AFTER
# Extraction rewrites the routed wires of the session, so it comes after the
# results are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $reports_dir/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $reports_dir/eco.spef
}
set macros [get_cells -hierarchical "*g_channel_buffer*u_macro"]
set registers [get_pins -hierarchical "u_decode_core.u_pointer_crossbar.port_data*/D"]
set path [lindex [find_timing_paths -from $macros -to $registers -group_path_count 1 -path_delay max] 0]
if {$path eq ""} {
  error "eco final: no path from the channel buffers to the read-data registers"
}
report_checks -from $macros -to $registers -path_delay max -fields {slew cap fanout} -digits 1 \
  > $reports_dir/eco_channel_path.txt
set report [open $reports_dir/eco_final.txt w]
puts $report "TIMING AFTER (func mode, extracted, worst of SS and FF)"
puts $report [format "channel read path setup slack: %.1f ps at %s" \
  [get_property $path slack] [get_full_name [get_property $path endpoint]]]
puts $report [format "worst setup and hold slack: %.1f ps and %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
