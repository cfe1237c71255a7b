set stage_input 5_3_route_shift.odb
set ::clock_tree_built 1
set flow_corners {SS FF}
source $::env(FLOW_SCRIPTS)/open.tcl

# PARASITICS
# Extracted from the routed wires, one model for both corners. The clock
# split below judges the tree on them alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set spef $reports_dir/5_4_route_eco.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Slew, then hold, with the scan controls free as in the earlier stages.
# Only the new cells should move, so every placed cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
  }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set before [llength [$block getInsts]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# CLOCK SPLIT
# The tree builder balances the register tree on estimated wires. In run r23
# the routed net from clkbuf_2_1_0 to the four buffers of the northwest
# quadrant had 114 um of wire for loads 30 um apart and took 36.8 ps to its
# far load at SS (slew 112 ps), where the other inner nets of the register
# tree took 12 ps at most. The 792 sinks behind it arrived up to 335.6 ps,
# 45 ps after the median register, and the clock tree check of the project
# read 91.3 ps of skew at SS against the 80 ps that the requirements allow.
# An inner net of a register tree (every load a tree buffer) whose far load
# lies more than 20 ps behind its driver, with sinks more than 30 ps after
# the median register, gets a copy of its driver beside it on the same input
# net, which takes the loads on the far side of the median along the wider
# spread of the loads.
proc clock_sinks_latest {net} {
  set latest ""
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}
proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set register_arrivals [lsort -real [lmap pin [all_registers -clock clk -clock_pins] {
  get_property $pin arrival_max_rise
}]]
set median_register [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set clock_splits 0
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {![string match BUFx12f* [[[$iterm getInst] getMaster] getName]]} {
        set inner 0
      }
    }
  }
  if {$driver eq "" || !$inner || [llength $loads] < 2
      || ![string match BUFx12f* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set driven [get_property [iterm_pin $driver] arrival_max_rise]
  set far 0.0
  foreach iterm $loads {
    set far [expr {max($far, [get_property [iterm_pin $iterm] arrival_max_rise] - $driven)}]
  }
  set latest [clock_sinks_latest $net]
  if {$far <= 20.0 || $latest eq "" || $latest <= $median_register + 30.0} {
    continue
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  set origin [lindex [$driver getAvgXY] $axis]
  set low_mean [expr {abs([tcl::mathop::+ {*}[lmap iterm $low {lindex [$iterm getAvgXY] $axis}]] / double([llength $low]) - $origin)}]
  set high_mean [expr {abs([tcl::mathop::+ {*}[lmap iterm $high {lindex [$iterm getAvgXY] $axis}]] / double([llength $high]) - $origin)}]
  set moved [expr {$low_mean > $high_mean ? $low : $high}]
  set kept [expr {$moved eq $low ? $high : $low}]
  # Both halves go to new nets, so that the old net's extracted wire, which
  # the timer would keep for the half left on it, goes with it. The new nets
  # take the placement estimate of section ESTIMATE until they are routed.
  set copy [odb::dbInst_create $block $split_master clock_split_$clock_splits]
  set copy_net [odb::dbNet_create $block clock_split_net_$clock_splits]
  set kept_net [odb::dbNet_create $block clock_split_kept_$clock_splits]
  $copy_net setSigType CLOCK
  $kept_net setSigType CLOCK
  [$copy findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach iterm [concat [list $driver] $kept] {
    $iterm disconnect
    $iterm connect $kept_net
  }
  set old_name [$net getName]
  lappend split_nets $old_name
  odb::dbNet_destroy $net
  lassign [[$driver getInst] getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts [format "route eco: clock split %d on %s, far load %.1f ps behind its driver, latest sink %.1f ps against a median register of %.1f ps, %d of %d loads to clock_split_%d" \
    $clock_splits $old_name $far $latest $median_register [llength $moved] [llength $loads] $clock_splits]
  incr clock_splits
}
puts "route eco: $clock_splits clock splits"

# ESTIMATE
# The nets that the repairs below make have no extracted wire. Once every net
# has a placement estimate, the resizer estimates its new nets too; with none
# it times them by wire load models (EST-0027), which hide what its hold
# buffers cost in setup. Every net is therefore estimated, with the clock
# tree's wire (M5, as in the tree stage) for clock nets, and the extracted
# SPEF is read again over the estimate, so that only the clock split's new
# nets and the repairs' nets keep it. The estimate follows the clock split:
# repair_design stops on parasitics that edits made outside the resizer left
# out of date (EST-0104). The SPEF still holds the nets that the split
# removed, and the reader's warning that it cannot find them (STA-1650) is
# the only message allowed.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {SS FF} {
  utl::redirectStringBegin
  read_spef -corner $corner $spef
  set spef_messages [utl::redirectStringEnd]
  puts -nonewline $spef_messages
  foreach line [split $spef_messages "\n"] {
    if {![regexp {\[(WARNING|ERROR)} $line]} {
      continue
    }
    if {![regexp {\[WARNING STA-1650\] .*net (\S+) not found\.} $line -> name] || [lsearch -exact $split_nets $name] < 0} {
      error "route eco: reading the extracted SPEF again: $line"
    }
  }
}

# The scan controls are free for the slew repair too, because sign-off checks
# slew on the scan-enable tree, which case analysis would hide. The margin
# covers the change of every wire when the design is routed again: with none,
# 21 pins at SS and 43 at FF were over the limit after it (run r13).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15 -verbose

# repair_design judges a net by the slew at its driver, while sign-off judges
# every pin on the extracted wires. In run r23 two nets kept pins over the
# limit that way: net10104, a BUFx5 whose 33 loads lie in two groups 50 um
# apart, read 301 ps at its far group before the second route and 335 ps in
# sign-off after it, and _03658_, a scan flop's QN with 23 fF of wire, read
# 322 ps at the flop and 330 ps at its far load before and 320 and 328 ps
# after. Each net that still has a pin over the limit less the same 15% gets
# a buffer beside its driver, which takes over the pins over that limit, or
# every load where the driver pin itself is over it.
set slew_limit 320.0
set slew_buffer_master BUFx6f_ASAP7_75t_L
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend names $name
    } elseif {[string match "*VIOLATED*" $line]} {
      error "route eco: unread line of the slew report: $line"
    }
  }
  return [lsort -unique $names]
}
set over [dict create]
foreach name [slew_violators [expr {0.85 * $slew_limit}]] {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL" || [string first / $name] < 0} {
    error "route eco: slew over the margined limit at $name, which is no cell pin"
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend over [[$iterm getNet] getName] $iterm
}
set slew_buffers 0
dict for {net_name iterms} $over {
  set net [$block findNet $net_name]
  if {[$net getSigType] eq "CLOCK"} {
    error "route eco: slew over the margined limit on clock net $net_name"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    error "route eco: slew over the margined limit on $net_name, which no cell drives"
  }
  if {[lsearch $iterms $driver] < 0} {
    set kept {}
    foreach iterm $loads {
      if {[lsearch $iterms $iterm] >= 0} {
        lappend kept $iterm
      }
    }
    set loads $kept
  }
  set load_pins [lmap iterm $loads {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  set units [$block getDbUnitsPerMicron]
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells $slew_buffer_master] 0] -load_pins $load_pins \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name slew_buffer_$slew_buffers -net_name slew_buffer_net_$slew_buffers
  puts "route eco: slew buffer $slew_buffers on $net_name takes [llength $load_pins] of its loads"
  incr slew_buffers
}
set_max_transition $slew_limit [current_design]
puts "route eco: $slew_buffers slew buffers"

# Hold is repaired to a margin of 5 ps, since every wire is routed again below:
# with 2 ps, run r23's second route left the memory write data from the
# engine port register result_data[28] at -0.2 ps.
repair_timing -hold -hold_margin 5 -verbose
report_worst_slack -max
report_worst_slack -min

# Hold buffers at the bank write pins can find no free site near their pins
# with every other cell locked (14 of 96 in run r22). Every wire is routed
# again below, so the placed cells are then freed, and the legalizer searches
# as wide as after the tree, because the port strip is as crowded.
set placed [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$placed} {
  puts "route eco: $message, legalized again with the placed cells free"
  detailed_placement -max_displacement {2000 300}
}
set violations [check_placement -verbose]
if {$violations > 0} {
  error "placement: $violations cells are not legally placed"
}
global_connect
puts "route eco: [expr {[llength [$block getInsts]] - $before}] cells added"

# ROUTE
# The router takes the wires it finds as fixed shapes of other nets, so on
# the routed database it routed every net again over its old wires (1.6
# million violations in its first pass, run r13). Every signal wire is
# therefore removed, and the whole design is routed again on the global
# route's guides, of which only the changed nets' are new.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr touched
  }
}
global_route -end_incremental -verbose
puts "route eco: $touched nets changed"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set route_arguments [list -output_drc $reports_dir/5_4_route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set antenna_report $reports_dir/5_4_route_eco_antennas.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
set antenna_round 0
while {$antenna_violations > 0 && $antenna_round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  incr antenna_round
  repair_antennas
  detailed_route {*}$route_arguments
  set antenna_violations [check_antennas -report_file $antenna_report]
}
set route_violations [detailed_route_num_drvs]
puts "route eco: $route_violations violations, $antenna_violations antenna violations"

write_db $results_dir/5_4_route_eco.odb
if {$route_violations > 0 || $antenna_violations > 0} {
  error "route eco: $route_violations violations and $antenna_violations antenna violations remain"
}
if {![design_is_routed -verbose]} {
  error "route eco: some nets are not routed"
}
