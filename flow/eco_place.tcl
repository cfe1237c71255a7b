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
set report [open $reports_dir/eco_place.txt w]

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
# Each new cell goes to the mean of its nets' centroids, a net's centroid being
# that of its other pins. Nets of more than 16 pins (scan enable, clock) pull
# nothing. The new cells pull one another, so the mean is taken again until it
# settles, and the legalizer then places them with every base cell locked.
# The base is routed but not filled, so no spacer is in the way.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_center {net inst} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return {}
  }
  set others [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {$iterm getInst}] $inst]
  if {[llength $others] + [llength [$net getBTerms]] > 16} {
    return {}
  }
  set points [lmap other $others {center $other}]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] == 0} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

foreach inst $added {
  $inst setLocation {*}[$read_select getLocation]
  $inst setPlacementStatus PLACED
}
set targets [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
  set largest_step 0
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set point [net_center [$iterm getNet] $inst]
      if {[llength $point] == 2} {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs] == 0} {
      error "eco: [$inst getName] meets no net that gives it a place"
    }
    set master [$inst getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    set largest_step [expr {max($largest_step, abs($x - $old_x) + abs($y - $old_y))}]
    $inst setLocation $x $y
    dict set targets $inst [list $x $y]
  }
  if {$largest_step < $dbu / 10} {
    break
  }
}
note [format "eco: targets settled after %d passes, last step %.2f um" [expr {$pass + 1}] [expr {double($largest_step) / $dbu}]]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $targets $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  error "eco: $violations cells are not legally placed"
}
global_connect

# Displacement from the targets, and new cells near the core's edge
set core [$block getCoreArea]
set displacements {}
set near_edge {}
foreach inst $added {
  lassign [dict get $targets $inst] target_x target_y
  lassign [$inst getLocation] x y
  lappend displacements [expr {double(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < 2.4 * $dbu || [$core xMax] - [$box xMax] < 2.4 * $dbu ||
      [$box yMin] - [$core yMin] < 2.4 * $dbu || [$core yMax] - [$box yMax] < 2.4 * $dbu} {
    lappend near_edge [$inst getName]
  }
}
set boxes [lmap inst $added {$inst getBBox}]
note [format "eco: new cells placed within (%.1f, %.1f) to (%.1f, %.1f) um, moved %.2f um on average and %.2f um at most from their targets" \
  [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]) / $dbu}] \
  [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / $dbu}] \
  [expr {[tcl::mathop::+ {*}$displacements] / [llength $displacements]}] [tcl::mathfunc::max {*}$displacements]]
note "eco: [llength $near_edge] new cells within 2.4 um of the core's edge"

# CHANGED NETS
# Every net whose pins changed loses its wires, and the global route gives it
# new guides. The other nets keep theirs.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net
  }
}
global_route -end_incremental -verbose
set missing_guides {}
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend missing_guides [$net getName]
  }
}
if {[llength $missing_guides] > 0} {
  error "eco: no guides for [llength $missing_guides] changed nets, first [lindex $missing_guides 0]"
}
set nets_out [open $reports_dir/eco_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  puts $nets_out "[$net getName] [$net getSigType] [llength [$net getITerms]]"
}
close $nets_out
note "eco: [llength $changed] nets changed pins ([llength [lsearch -all [lmap net $changed {$net getSigType}] CLOCK]] clock nets), listed in eco_nets.txt"

# CHANGES
set cells_added {}
set cells_resized {}
set cells_moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $places_before $name]} {
    lappend cells_added "$name [[$inst getMaster] getName]"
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
    lappend cells_removed "$name [lindex $place 1]"
  }
}
note ""
note "CHANGES"
note "cells added: [llength $cells_added]"
note "cells removed: [llength $cells_removed]"
note "cells resized: [llength $cells_resized]"
note "cells moved: [llength $cells_moved]"
note "nets with changed pins: [llength $changed]"
note ""
note "TIMING BEFORE (func mode, placement estimate, worst of SS and FF)"
note [format "channel read path setup slack: %.1f ps at %s" {*}$slack_before]
note [format "worst setup and hold slack: %.1f ps and %.1f ps" [expr {[lindex $worst_before 0] * 1e12}] [expr {[lindex $worst_before 1] * 1e12}]]
foreach {title list} [list "CELLS ADDED" $cells_added "CELLS REMOVED" $cells_removed "CELLS RESIZED" $cells_resized "CELLS MOVED" $cells_moved] {
  note ""
  note $title
  foreach line $list {
    note $line
  }
}
close $report

write_db $results_dir/6_1_eco_place.odb
if {[llength $cells_removed] + [llength $cells_resized] + [llength $cells_moved] > 0} {
  error "eco: base cells were removed, resized or moved"
}
