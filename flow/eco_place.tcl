set eco_base [file normalize $::env(ECO_BASE)]
set ::env(RESULTS_DIR) [file dirname $eco_base]
set stage_input [file tail $eco_base]
set ::clock_tree_built 1
set flow_corners {SS FF}
source $::env(FLOW_SCRIPTS)/open.tcl

set results_dir $::env(ECO_RESULTS)
set reports_dir $::env(ECO_REPORTS)
set objects_dir $::env(ECO_OBJECTS)
file mkdir $results_dir $reports_dir
set db [ord::get_db]
set dbu [$tech getDbUnitsPerMicron]
set report [open $reports_dir/eco.txt w]

proc note {line} {
  puts $line
  puts $::report $line
}

note "eco: base $eco_base"

# SLACK BEFORE
# Extraction rewrites the routed wires in the database (on the base, 7.5
# million wire entries became 3.3 million), and the router then took them for
# over a million violations. The base is therefore timed on placement
# estimates, and the revision is extracted only after its results are written.
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

set channel_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *g_channel_buffer* [$inst getName]]} {
    lappend channel_macros $inst
  }
}
set channel_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $channel_macros]
if {[llength $channel_macros] != 2} {
  error "eco: found [llength $channel_macros] channel buffers, expected 2"
}

# Worst setup path from the channel buffers to the engine read-data registers
proc channel_slack {} {
  set macros [get_cells -hierarchical "*g_channel_buffer*u_macro"]
  set registers [get_pins -hierarchical "u_decode_core.u_pointer_crossbar.port_data*/D"]
  set path [find_timing_paths -from $macros -to $registers -group_path_count 1 -path_delay max]
  if {[llength $path] == 0} {
    error "eco: no path from the channel buffers to the read-data registers"
  }
  set path [lindex $path 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
proc worst_slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}
set slack_before [channel_slack]
set worst_before [worst_slacks]

# CHANNEL WORD IN THE BASE
# The base has no net for the read word itself: synthesis merged the buffer
# select into the crossbar's AND with the channel select. Each bit is taken at
# the first net that every path from its two buffer outputs to a register
# passes, which must be cs & (rs ? buffer 1 : buffer 0) of the read select and
# channel select registers.
proc is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
proc reaches_sink {sources avoid} {
  set seen [dict create]
  set queue $sources
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq $avoid || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sink $inst]} {
        return 1
      }
      lappend queue {*}[output_nets $inst]
    }
  }
  return 0
}
proc forward_nets {sources limit} {
  set order {}
  set seen [dict create]
  set queue $sources
  while {[llength $queue] > 0 && [llength $order] < $limit} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$net ni $sources} {
      lappend order $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_sink [$iterm getInst]]} {
        lappend queue {*}[output_nets [$iterm getInst]]
      }
    }
  }
  return $order
}

# Liberty functions, evaluated on 0 and 1
proc cell_value {inst values} {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  if {![info exists ::functions($master)]} {
    set port [lindex [get_lib_pins */$master/$output] 0]
    set function [$port function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} function
    set ::functions($master) [string map {* && + ||} $function]
  }
  array set v $values
  return [expr $::functions($master)]
}
proc net_value {net leaves memo_name} {
  upvar $memo_name memo
  if {[dict exists $leaves $net]} {
    return [dict get $leaves $net]
  }
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_sink [$driver getInst]]} {
    error "eco: [$net getName] is not among the expected leaves"
  }
  set inst [$driver getInst]
  set values {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend values [[$iterm getMTerm] getName] [net_value [$iterm getNet] $leaves memo]
    }
  }
  set memo($net) [cell_value $inst $values]
  return $memo($net)
}
proc cone_leaves {net} {
  set leaves [dict create]
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_sink [$driver getInst]]} {
      dict set leaves $net 1
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [dict keys $leaves]
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}
set read_select [find_register {u_channel_input.read_select$*}]
set read_select_qn [[$read_select findITerm QN] getNet]

set cut_nets {}
set channel_select_nets {}
for {set bit 0} {$bit < 48} {incr bit} {
  set sources [lmap macro $channel_macros {[$macro findITerm "rdata_out\[$bit\]"] getNet}]
  set cut ""
  foreach candidate [forward_nets $sources 40] {
    if {![reaches_sink $sources $candidate]} {
      set cut $candidate
      break
    }
  }
  if {$cut eq ""} {
    error "eco: no single net carries channel bit $bit"
  }
  set others [lsearch -all -inline -not -exact [cone_leaves $cut] $read_select_qn]
  foreach source $sources {
    set others [lsearch -all -inline -not -exact $others $source]
  }
  if {[llength $others] != 1 || ![string match *channel_select* [[[[lindex $others 0] getFirstOutput] getInst] getName]]} {
    error "eco: channel bit $bit at [$cut getName] depends on [lmap net $others {$net getName}]"
  }
  set select_qn [lindex $others 0]
  for {set row 0} {$row < 16} {incr row} {
    lassign [split [format %04b $row] ""] rs cs data0 data1
    set leaves [dict create $read_select_qn [expr {!$rs}] $select_qn [expr {!$cs}] \
      [lindex $sources 0] $data0 [lindex $sources 1] $data1]
    array unset memo
    set expected [expr {$cs && ($rs ? $data1 : $data0)}]
    if {[net_value $cut $leaves memo] != $expected} {
      error "eco: [$cut getName] is not the selected channel bit $bit"
    }
  }
  lappend cut_nets $cut
  lappend channel_select_nets $select_qn
}
if {[llength [lsort -unique $channel_select_nets]] != 1} {
  error "eco: the channel bits are gated by [llength [lsort -unique $channel_select_nets]] registers, so halving after the gate would differ"
}
note "eco: channel word taken at [[lindex $cut_nets 0] getName] (bit 0) to [[lindex $cut_nets end] getName] (bit 47)"

# NETS BEFORE THE EDITS
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
  }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# PATCH NETLISTS
# Yosys writes both parts as BLIF, one gate a line.
proc read_blif {path} {
  set gates {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      .gate {
        set pins [dict create]
        foreach word [lrange $words 2 end] {
          regexp {^([^=]+)=(.*)$} $word -> pin net
          dict set pins $pin $net
        }
        lappend gates [list [lindex $words 1] $pins ""]
      }
      .cname {
        lset gates end 2 [lindex $words 1]
      }
    }
  }
  close $channel
  foreach gate $gates {
    foreach net [dict values [lindex $gate 1]] {
      if {$net in {$false $true $undef}} {
        error "eco: $path ties a pin to $net"
      }
    }
  }
  return $gates
}
set added {}
set new_nets [dict create]
proc new_cell {master_name name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name could not be created"
  }
  lappend ::added $inst
  return $inst
}
proc patch_net {key name} {
  global new_nets
  if {![dict exists $new_nets $key]} {
    dict set new_nets $key [odb::dbNet_create $::block $name]
  }
  return [dict get $new_nets $key]
}

# FLAG FLOP
# The flop and its next-state gates come from the revision's netlist. Buffers
# are left out, and the registers at the cone's edge are the base's own.
set flag_cone [read_blif $objects_dir/flag_cone.blif]
set aliases [dict create]
set flop_name $::env(ECO_FLOP)
foreach gate $flag_cone {
  lassign $gate master pins name
  if {[string match BUF* $master]} {
    dict set aliases [dict get $pins Y] [dict get $pins A]
  } elseif {[string match DFF* $master] && $name ne $flop_name} {
    set register [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
      error "eco: register $name is not in the base"
    }
    dict set new_nets [dict get $pins QN] [[$register findITerm QN] getNet]
  }
}
proc resolve {net} {
  while {[dict exists $::aliases $net]} {
    set net [dict get $::aliases $net]
  }
  return $net
}
set index 0
foreach gate $flag_cone {
  lassign $gate master pins name
  if {[string match BUF* $master] || ([string match DFF* $master] && $name ne $flop_name)} {
    continue
  }
  if {$name eq $flop_name} {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master -> drive vt
    set flop [new_cell SDFHx${drive}_ASAP7_75t_$vt $name]
    set inst $flop
    dict unset pins CLK
  } else {
    set inst [new_cell $master eco_flag_$index]
    incr index
  }
  dict for {pin net} $pins {
    set net [resolve $net]
    [$inst findITerm $pin] connect [patch_net $net "[$inst getName]_$pin"]
  }
}
if {![info exists flop]} {
  error "eco: $flop_name is not in $objects_dir/flag_cone.blif"
}
set flop_qn [[$flop findITerm QN] getNet]

# The flop joins the clock leaf and the scan enable of the read select
# register beside it, and goes into the chain just ahead of that register.
set clock_net [[$read_select findITerm CLK] getNet]
[$flop findITerm CLK] connect $clock_net
[$flop findITerm SE] connect [[$read_select findITerm SE] getNet]
set chain_input [[$read_select findITerm SI] getNet]
[$flop findITerm SI] connect $chain_input
[$read_select findITerm SI] disconnect
[$read_select findITerm SI] connect $flop_qn
note "eco: $flop_name on clock leaf [$clock_net getName] ([llength [$clock_net getITerms]] pins), scan input from [$chain_input getName], QN to the scan input of [$read_select getName]"

# SCAN CHAIN REPORT
# The base's chain report, with the flop ahead of the read select register.
# Without the base's report none is written, and the scan shift check of the
# revision then fails for want of it.
set chains_path [file dirname $::env(RESULTS_DIR)]/reports/scan_chains.txt
if {[file exists $chains_path]} {
  set chains_in [open $chains_path]
  set chains_out [open $reports_dir/scan_chains.txt w]
  set lengths [dict create]
  while {[gets $chains_in line] >= 0} {
    lassign $line chain name clock
    if {$name eq [$read_select getName]} {
      puts $chains_out "$chain $flop_name $clock"
      dict incr lengths $chain
      set flop_chain $chain
      set flop_position [dict get $lengths $chain]
    }
    puts $chains_out $line
    dict incr lengths $chain
  }
  close $chains_in
  close $chains_out
  if {![info exists flop_chain]} {
    error "eco: [$read_select getName] is in no chain of $chains_path"
  }
  note "eco: $flop_name is flop $flop_position of [dict get $lengths $flop_chain] in scan chain $flop_chain"
} else {
  file delete $reports_dir/scan_chains.txt
  note "eco: no chain report written, since the base has none ($chains_path)"
}

# HALVING LANES
# Each bit's loads move from the base's channel net to the lane output.
set lanes [read_blif $objects_dir/halving_patch.blif]
set new_nets [dict create read_halve_n $flop_qn]
for {set bit 0} {$bit < 48} {incr bit} {
  dict set new_nets "channel_llr\[$bit\]" [lindex $cut_nets $bit]
}
set loads [lmap net $cut_nets {lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]}]
set index 0
foreach gate $lanes {
  lassign $gate master pins
  set inst [new_cell $master eco_halve_$index]
  incr index
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net "[$inst getName]_$pin"]
  }
}
for {set bit 0} {$bit < 48} {incr bit} {
  set halved [dict get $new_nets "halved_llr\[$bit\]"]
  foreach iterm [lindex $loads $bit] {
    $iterm disconnect
    $iterm connect $halved
  }
}
note "eco: [llength $added] cells added: the flop, [expr {[llength $added] - [llength $lanes] - 1}] next-state gates and [llength $lanes] lane cells"

# PATCH CHECK
# The new logic is evaluated from its edge inputs, against the function of the
# revision: LLR x becomes sign(x) * floor(|x| / 2) while the flag is set, and
# the flag takes the held flag of the buffer being read at every read.
for {set lane 0} {$lane < 8} {incr lane} {
  for {set value 0} {$value < 64} {incr value} {
    set signed [expr {$value >= 32 ? $value - 64 : $value}]
    set halved [expr {($signed < 0 ? -((-$signed) / 2) : $signed / 2) & 63}]
    foreach halve {0 1} {
      set leaves [dict create $flop_qn [expr {!$halve}]]
      for {set bit 0} {$bit < 6} {incr bit} {
        dict set leaves [lindex $cut_nets [expr {6 * $lane + $bit}]] [expr {($value >> $bit) & 1}]
      }
      array unset memo
      for {set bit 0} {$bit < 6} {incr bit} {
        set expected [expr {(($halve ? $halved : $value) >> $bit) & 1}]
        set net [dict get $new_nets "halved_llr\[[expr {6 * $lane + $bit}]\]"]
        if {[net_value $net $leaves memo] != $expected} {
          error "eco: lane $lane bit $bit is wrong for LLR $signed with the flag at $halve"
        }
      }
    }
  }
}
foreach cut $cut_nets {
  foreach iterm [$cut getITerms] {
    if {[$iterm isInputSignal] && ![string match eco_halve_* [[$iterm getInst] getName]]} {
      error "eco: [$cut getName] still drives [[$iterm getInst] getName]"
    }
  }
}
set flag_inputs {}
foreach pattern {u_decode_core.u_sequencer.read_enable$* u_decode_core.u_sequencer.read_buffer$*
                 u_channel_input.hold_halve*0*$* u_channel_input.hold_halve*1*$*} {
  lappend flag_inputs [[[find_register $pattern] findITerm QN] getNet]
}
for {set row 0} {$row < 32} {incr row} {
  lassign [split [format %05b $row] ""] enable buffer hold0 hold1 halve
  set leaves [dict create $flop_qn [expr {!$halve}]]
  foreach net $flag_inputs value [list $enable $buffer $hold0 $hold1] {
    dict set leaves $net [expr {!$value}]
  }
  array unset memo
  set expected [expr {$enable ? ($buffer ? $hold1 : $hold0) : $halve}]
  if {[net_value [[$flop findITerm D] getNet] $leaves memo] != $expected} {
    error "eco: the next state of $flop_name is wrong for read_enable $enable, read_buffer $buffer, held flags $hold0 $hold1"
  }
}
note "eco: lanes and flag flop checked against the revision's function"

# PLACEMENT
# New cells start at the centroid of the pins that they meet. Only the spacers
# in a window around them are taken out, and the window grows until it has
# ECO_ROOM_FACTOR times their area free. The cells are then spread evenly over
# the window, in the order of their centroids, and the legalizer places them
# with every other cell locked. Packed at the centroid with three times their
# area free, the 152 cells of run r15 left 377 routing violations, 223 of them
# inside the 10 um window.
foreach inst $added {
  $inst setLocation {*}[$read_select getLocation]
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $clock_net} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}
set added_area 0
set xs {}
set ys {}
foreach inst $added {
  set master [$inst getMaster]
  set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight]}]
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set room_factor $::env(ECO_ROOM_FACTOR)
set half [expr {2 * $dbu}]
while 1 {
  set spacers {}
  set spacer_area 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $center_x - $half && [$box xMax] <= $center_x + $half &&
        [$box yMin] >= $center_y - $half && [$box yMax] <= $center_y + $half} {
      lappend spacers $inst
      set spacer_area [expr {$spacer_area + double([$box getDX]) * [$box getDY]}]
    }
  }
  if {$spacer_area >= $room_factor * $added_area || $half > 40 * $dbu} {
    break
  }
  set half [expr {$half + $dbu}]
}
foreach inst $spacers {
  odb::dbInst_destroy $inst
}
# Even spread: the cells, ordered by the y of their centroids, fill the rows
# of a lattice over the window, each row ordered by x.
set count [llength $added]
set columns [expr {int(ceil(sqrt($count)))}]
set lattice_rows [expr {int(ceil(double($count) / $columns))}]
set pitch_x [expr {2.0 * $half / $columns}]
set pitch_y [expr {2.0 * $half / $lattice_rows}]
set by_y [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $added]
for {set row 0} {$row < $lattice_rows} {incr row} {
  set members [lrange $by_y [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]
  set members [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $members]
  set column 0
  foreach inst $members {
    set master [$inst getMaster]
    set x [expr {int($center_x - $half + ($column + 0.5) * $pitch_x - [$master getWidth] / 2)}]
    set y [expr {int($center_y - $half + ($row + 0.5) * $pitch_y - [$master getHeight] / 2)}]
    $inst setLocation $x $y
    incr column
  }
}
note [format "eco: %d spacers taken out of a window %.1f um wide around (%.1f, %.1f), %.1f um2 for %.1f um2 of new cells" \
  [llength $spacers] [expr {2.0 * $half / $dbu}] [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}] \
  [expr {$spacer_area / $dbu / $dbu}] [expr {$added_area / $dbu / $dbu}]]

set added_set [dict create]
foreach inst $added {
  dict set added_set $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  error "eco: $violations cells are not legally placed"
}
set boxes [lmap inst $added {$inst getBBox}]
note [format "eco: new cells placed within (%.1f, %.1f) to (%.1f, %.1f) um" \
  [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]) / $dbu}] \
  [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / $dbu}]]
global_connect

# ROUTE
# Every net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental -verbose
set route_arguments [list -output_drc $reports_dir/eco_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]

# On the routed base the router stopped on a pin of an untouched net that it
# found no access point for (DRT-1231, run r14's database). That net loses
# its wires too and the route runs again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set route_output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
  if {[llength $pins] == 0 || $attempt >= 3} {
    error "eco: detailed route failed: $message"
  }
  foreach {_ pin} $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
    note "eco: route attempt $attempt stopped at $pin, whose net is routed again"
  }
}

# The incremental route is given ECO_ROUTE_ITERATIONS iterations. Where
# violations remain, every signal wire is removed and the whole design is
# routed again on its guides, of which only the changed nets' are new, as the
# base's route ECO does: the router then may move the neighbours' wires too.
set route_violations [detailed_route_num_drvs]
set route_violations_incremental $route_violations
note "eco: $route_violations routing violations after the incremental route"
if {$route_violations > 0} {
  set rerouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  note "eco: every signal net routed again on its guides"
  set route_arguments [list -output_drc $reports_dir/eco_drc.rpt -verbose 1]
  detailed_route {*}$route_arguments
}

set antenna_report $reports_dir/eco_antennas.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
set antenna_round 0
while {$antenna_violations > 0 && $antenna_round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  incr antenna_round
  note "eco: antenna repair, round $antenna_round: $antenna_violations nets"
  repair_antennas
  detailed_route {*}$route_arguments
  set antenna_violations [check_antennas -report_file $antenna_report]
}
set route_violations [detailed_route_num_drvs]
note "eco: $route_violations routing violations and $antenna_violations antenna violations after the route"

# FILL
set fillers {}
foreach library [$db getLibs] {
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
set before_fill [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $fillers
set spacers_added [expr {[llength [$block getInsts]] - $before_fill}]
set violations [check_placement -verbose]
if {$violations > 0} {
  error "eco: $violations cells are not legally placed after fill"
}
global_connect

# CHANGES
# Spacers are counted apart from the logic cells.
set cells_added {}
set cells_resized {}
set cells_moved {}
set spacers_removed 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $places_before $name]} {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend cells_added "$name [[$inst getMaster] getName]"
    }
    continue
  }
  lassign [dict get $places_before $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    lappend cells_resized "$name $master [[$inst getMaster] getName]"
  }
  if {$location ne [$inst getLocation]} {
    lappend cells_moved $name
  }
}
set cells_removed {}
dict for {name place} $places_before {
  if {![dict exists $present $name]} {
    if {[string match {*FILLER*} [lindex $place 1]]} {
      incr spacers_removed
    } else {
      lappend cells_removed "$name [lindex $place 1]"
    }
  }
}


# RESULTS
# As in the base's final stage.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}
set physical_cells {}
foreach library [$db getLibs] {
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
write_sdc -no_timestamp $results_dir/6_final.sdc
write_def $results_dir/6_final.def
write_db $results_dir/6_final.odb

# SLACK AFTER
estimate_parasitics -placement
set estimated_after [channel_slack]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $reports_dir/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $reports_dir/eco.spef
}
set slack_after [channel_slack]
set worst_after [worst_slacks]
report_checks -from [get_cells -hierarchical "*g_channel_buffer*u_macro"] \
  -to [get_pins -hierarchical "u_decode_core.u_pointer_crossbar.port_data*/D"] \
  -path_delay max -fields {slew cap fanout} -digits 1 > $reports_dir/eco_channel_path.txt

note ""
note "CHANGES"
note "cells added: [llength $cells_added]"
note "cells removed: [llength $cells_removed]"
note "cells resized: [llength $cells_resized]"
note "cells moved: [llength $cells_moved]"
note "spacers removed and placed: $spacers_removed and $spacers_added"
note "nets rerouted: [llength $rerouted]"
note "routing violations: $route_violations"
note "antenna violations: $antenna_violations"
note ""
note "TIMING (func mode, worst of SS and FF)"
note [format "channel read path setup slack, placement estimate, before: %.1f ps at %s" {*}$slack_before]
note [format "channel read path setup slack, placement estimate, after:  %.1f ps at %s" {*}$estimated_after]
note [format "channel read path setup slack, extracted, after: %.1f ps at %s" {*}$slack_after]
note [format "worst setup and hold slack, placement estimate, before: %.1f ps and %.1f ps" [expr {[lindex $worst_before 0] * 1e12}] [expr {[lindex $worst_before 1] * 1e12}]]
note [format "worst setup and hold slack, extracted, after: %.1f ps and %.1f ps" [expr {[lindex $worst_after 0] * 1e12}] [expr {[lindex $worst_after 1] * 1e12}]]
note ""
note "CELLS ADDED"
foreach line $cells_added {
  note $line
}
foreach {title list} [list "CELLS REMOVED" $cells_removed "CELLS RESIZED" $cells_resized "CELLS MOVED" $cells_moved] {
  note ""
  note $title
  foreach line $list {
    note $line
  }
}
note ""
if {$route_violations_incremental > 0} {
  note "NETS REROUTED: every signal net, after the incremental route left $route_violations_incremental violations"
} else {
  note "NETS REROUTED"
  foreach name [lsort $rerouted] {
    note $name
  }
}
close $report

if {$route_violations > 0 || $antenna_violations > 0} {
  error "eco: $route_violations routing and $antenna_violations antenna violations remain"
}
