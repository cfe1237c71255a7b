read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc miss {message} {
  global misses
  puts "MISS: $message"
  incr misses
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# FLOW SETTINGS
# The targets of the floorplan are fixed here, and the flow's settings must match.
set targets {
  CORE_UTILIZATION 48
  CORE_ASPECT_RATIO 1.3
  MIN_ROUTING_LAYER M2
  MAX_ROUTING_LAYER M7
  SCAN_CHAINS 8
}
foreach {name value} $targets {
  if {![info exists ::env($name)]} {
    miss "flow setting $name is not set"
  } elseif {$::env($name) != $value} {
    miss "flow setting $name is $::env($name), the target is $value"
  }
}
foreach name {PIN_CHANNEL_WIDTH MACRO_HALO} {
  if {![info exists ::env($name)]} {
    miss "flow setting $name is not set"
    set ::env($name) 0
  }
}
set min_channel $::env(PIN_CHANNEL_WIDTH)
set halo $::env(MACRO_HALO)

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.3) > 0.01} {
  miss [format "core is %.2f x %.2f um, a ratio of %.3f, not 1.3" $core_width $core_height $aspect]
}

set macros {}
set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] || [$master isEndCap]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core was sized for 48% of the area beside the macros. Placement adds taps,
# ties, port and repair buffers, which may raise it to at most 65%.
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "utilization %.1f%% of the core beside the macros (%.0f um2 of cells)" $utilization $cell_area]
if {$utilization < 47.5 || $utilization > 65.0} {
  miss [format "utilization %.1f%% lies outside 48%% to 65%%" $utilization]
}

# MACROS
# Every macro stands inside the core on the manufacturing grid, in an orientation
# that keeps its pins on a vertical edge, and overlaps no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set expected {fakeregfile_128x64 18 fakeram_256x128 4}
foreach {master_name minimum} $expected {
  set count [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $master_name]]
  if {$count < $minimum - 4 || $count > $minimum} {
    miss "$count instances of $master_name"
  }
}
foreach inst $macros {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    miss "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      miss "$name overlaps [plain [$other getName]]"
    }
  }
}

# The macro pins are on the west edge of the master, so R0 and MX face west and
# MY and R180 face east. Each pin edge needs a free channel of the minimum width
# toward the next macro or the core edge. A macro across a channel must face it,
# so that the pins of a pair share their channel, except for the one lone bank
# of a row with an odd number of banks.
proc faces_west {inst} {
  return [expr {[$inst getOrient] in {R0 MX}}]
}
set row_banks {}
set row_lone {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && ![string match *g_channel_buffer* [plain [$inst getName]]]} {
    dict incr row_banks [[$inst getBBox] yMin]
  }
}
set narrowest 1e9
foreach inst $macros {
  set box [$inst getBBox]
  set west [faces_west $inst]
  set edge [expr {$west ? [$box xMin] : [$box xMax]}]
  set limit [expr {$west ? [$core xMin] : [$core xMax]}]
  set neighbour ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$west && [$other_box xMax] <= $edge && [$other_box xMax] > $limit} {
      set limit [$other_box xMax]
      set neighbour $other
    }
    if {!$west && [$other_box xMin] >= $edge && [$other_box xMin] < $limit} {
      set limit [$other_box xMin]
      set neighbour $other
    }
  }
  set width [microns [expr {abs($limit - $edge)}]]
  set narrowest [expr {min($narrowest, $width)}]
  if {$width < $min_channel - 0.001} {
    miss [format "pin channel of %s is %.3f um, the minimum is %.3f um" [plain [$inst getName]] $width $min_channel]
  }
  if {$neighbour ne "" && [faces_west $neighbour] == $west} {
    dict lappend row_lone [[$inst getBBox] yMin] "[plain [$inst getName]] faces the back of [plain [$neighbour getName]]"
  }
}
dict for {row lone} $row_lone {
  set allowed [expr {[dict exists $row_banks $row] ? [dict get $row_banks $row] % 2 : 0}]
  if {[llength $lone] > $allowed} {
    foreach message $lone {
      miss $message
    }
  }
}
puts [format "narrowest pin channel %.3f um" $narrowest]

# KEEP-OUTS
# No standard cell stands within the halo of a macro.
set halo_dbu [expr {round($halo * $dbu) - 1}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $halo_dbu && [$box xMin] < [$macro_box xMax] + $halo_dbu &&
        [$box yMax] > [$macro_box yMin] - $halo_dbu && [$box yMin] < [$macro_box yMax] + $halo_dbu} {
      miss "[plain [$inst getName]] stands in the halo of [plain [$macro getName]]"
    }
  }
}

# PINS
# Sides: engine north, in core order; demapper west, with dmp_clk at the south
# end; decoded bits east; clock, resets, test and scan at the west end of the
# south edge.
proc pin_place {bterm} {
  global block core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= [$core yMax]} {
    set side north
  } elseif {$y <= [$core yMin]} {
    set side south
  } elseif {$x <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  return [list $side $x $y]
}
set core_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          miss "supply pin $name is on [[$box getTechLayer] getName], not on M8 or M9"
        }
      }
    }
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    miss "port $name is not placed"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        miss "port $name is on $layer"
      }
    }
  }
  lassign [pin_place $bterm] side x y
  set west_end [expr {[$die xMin] + 0.15 * [$die dx]}]
  set south_end [expr {[$die yMin] + 0.10 * [$die dy]}]
  switch -glob -- $name {
    eng_* {
      set want north
      set width {}
      if {[regexp {^eng_(rd_data|res_data|dec_parent|dec_bit)\[([0-9]+)\]$} $name -> field bit]} {
        set width [dict get {rd_data 48 res_data 24 dec_parent 4 dec_bit 1} $field]
        set index [expr {$bit / $width}]
        dict lappend core_span $index $x
      }
    }
    dmp_clk {
      set want west
      if {$y > $south_end} {
        miss "dmp_clk enters at [format %.1f [microns $y]] um, not at the south end of the west edge"
      }
    }
    dmp_* {
      set want west
    }
    dec_* {
      set want east
    }
    default {
      set want south
      if {$x > $west_end} {
        miss "$name is at [format %.1f [microns $x]] um, not at the west end of the south edge"
      }
    }
  }
  if {$side ne $want} {
    miss "port $name is on the $side edge, not on the $want edge"
  }
}

# Each engine core has a span of its own, in core order from west to east.
set previous_east -1
foreach index [lsort -integer [dict keys $core_span]] {
  set positions [dict get $core_span $index]
  set west [tcl::mathfunc::min {*}$positions]
  set east [tcl::mathfunc::max {*}$positions]
  if {$west <= $previous_east} {
    miss "engine pins of core $index overlap the span of the core before it"
  }
  set previous_east $east
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
if {$top_layer ne "M7" || $bottom_layer ne "M2"} {
  miss "signals are routed on $bottom_layer to $top_layer, not on M2 to M7"
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out of its index through the scan inputs
# of its flops, across buffers, and through a lockup latch where the clock
# changes. Every scan flop is on exactly one chain.
# The next element of a chain: the scan input or lockup latch that the net
# reaches through buffers, else the scan_out port that it reaches.
proc next_element {net} {
  set nets [list $net]
  set port {}
  for {set index 0} {$index < [llength $nets] && $index < 1000} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        return [list latch $inst]
      }
      if {[string match BUF* $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port [list port $bterm]
      }
    }
  }
  return $port
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    miss "scan_in\[$chain\] drives no chain"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clock ""
  set latched 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    lassign [next_element $net] kind element
    if {$kind eq "flop"} {
      set flop_clock [clock_root $element]
      if {$clock ne "" && $flop_clock ne $clock && !$latched} {
        miss "chain $chain changes from $clock to $flop_clock at [plain [$element getName]] without a lockup latch"
      }
      set clock $flop_clock
      set latched 0
      set last $element
      incr length
      set net [[$element findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set latched 1
      set net [[$element findITerm Q] getNet]
    } elseif {$kind eq "port"} {
      if {[$element getName] ne "scan_out\[$chain\]"} {
        miss "chain $chain ends on [$element getName]"
      }
      set ended 1
      break
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *first_stage* [plain [$last getName]]]} {
    miss "chain $chain ends on the synchronizer stage [plain [$last getName]]"
  }
  lappend lengths $length
  incr chained $length
}
puts "scan chains: lengths $lengths, $chained of $scan_flops scan flops"
if {$chained != $scan_flops} {
  miss "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  miss "chain lengths differ by more than two flops: $lengths"
}

if {$misses > 0} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
