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
