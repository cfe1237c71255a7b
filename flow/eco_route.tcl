# A later attempt starts from the database that the one before it wrote.
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
set stage_input [expr {$attempt > 1 ? "6_1_eco_retry.odb" : "6_1_eco_place.odb"}]
source $::env(FLOW_SCRIPTS)/open.tcl

# DETAILED ROUTE
# The router keeps its own copy of the design from one call to the next in a
# session, and does not see wires removed in between. The revision is
# therefore routed once, in a session of its own, and the nets that kept their
# wires stay as they are unless the router has to move them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_arguments [list -output_drc $reports_dir/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1]

# A bounded route, for diagnosis, stops after the given iteration and keeps
# its violations.
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  lappend route_arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
set start [clock seconds]

# HELD CLOCK NETS
# The router moves the wires of nets that it was not asked to route, clock
# nets included, wherever a net that it routes needs their tracks (run r20:
# 55 clock nets moved), and a wire type of FIXED does not stop it. Every
# clock net whose pins the patch left alone is therefore held as special
# wiring while the router works: its wire is detached from the net and kept
# in the database, the same shapes are written as special wires, which the
# router reads as fixed shapes of a net that it does not route, and after
# the route the special wires are removed and the kept wire is attached
# again. The leaf that gains the flag flop is routed with the changed nets.
set changed_nets [dict create]
set nets_file [open $reports_dir/eco_nets.txt]
foreach line [split [read $nets_file] \n] {
  # Net names keep their escapes, so the first word is taken as it stands.
  if {[regexp {^(\S+)} $line -> name]} {
    dict set changed_nets $name 1
  }
}
close $nets_file
if {[dict size $changed_nets] == 0} {
  error "eco route: no changed nets in $reports_dir/eco_nets.txt"
}

# The router computes no access for the pins of a special net, but where it
# computes a cell's pin access afresh it still writes the old access points
# of such pins back to the database, which crashed the router as it ended
# (segmentation fault in dbITerm::setAccessPoint, closing run of release
# 1.1). The pins of a held net therefore give up their stored access points,
# which only the router reads; the router writes none back for them.
proc clear_access_points {net} {
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
}

proc hold_clock_nets {block changed_nets} {
  set held {}
  set shape_count 0
  set unwired 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    if {[dict exists $changed_nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      # A clock net without wires in the base (one whose pins are joined
      # otherwise) is held too, so that the router does not route it.
      $net setSpecial
      $net clearGuides
      clear_access_points $net
      lappend held [list $net NULL NULL]
      incr unwired
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y COREWIRE
        } else {
          set dx [expr {[$shape xMax] - [$shape xMin]}]
          set dy [expr {[$shape yMax] - [$shape yMin]}]
          # The router reads a special wire as a centre line and a width,
          # which a rectangle with two odd sides does not give.
          if {$dx % 2 && $dy % 2} {
            error "eco route: clock net [$net getName] has a segment with two odd sides"
          }
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] COREWIRE
        }
        incr shape_count
      }
    }
    $wire detach
    $net setSpecial
    # The router checks a special net's guides against pins that it does
    # not connect (DRT-0218), and a held net needs no guide: its guides go.
    $net clearGuides
    clear_access_points $net
    lappend held [list $net $wire $swire]
  }
  puts "eco route: [llength $held] clock nets held as special wiring, $shape_count shapes, $unwired of the nets without wires"
  return $held
}

proc release_clock_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire
    $net clearSpecial
    if {$wire eq "NULL"} {
      if {[$net getWire] ne "NULL"} {
        error "eco route: clock net [$net getName] was routed while held"
      }
      continue
    }
    odb::dbSWire_destroy $swire
    $wire attach $net
    if {[$net getWire] ne $wire || [llength [$net getSWires]] > 0} {
      error "eco route: clock net [$net getName] did not get its wire back"
    }
  }
  puts "eco route: [llength $held] clock nets have their wires back"
}

set held_clock_nets [hold_clock_nets $block $changed_nets]

# On routed databases the router has stopped on a pin of an untouched net
# that it found no access point for (DRT-1231, runs r14 and r17). That net
# then loses its wires too, and the make rule starts the route again in a
# new session (exit code 3), since a second call here would carry the
# router's state over.
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_arguments} message]
set route_output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
  if {[llength $pins] == 0 || $attempt >= 3} {
    error "eco route: detailed route failed: $message"
  }
  set access_nets [open $reports_dir/eco_access_nets.txt a]
  foreach {_ pin} $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco route: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $access_nets "[$net getName] $pin attempt $attempt"
    puts "eco route: attempt $attempt stopped at $pin, whose net [$net getName] loses its wires"
  }
  close $access_nets
  release_clock_nets $held_clock_nets
  write_db $results_dir/6_1_eco_retry.odb
  exit 3
}

# ANTENNAS
set antenna_report $reports_dir/eco_antennas.rpt
set antenna_violations [check_antennas -report_file $antenna_report]
set antenna_round 0
while {$antenna_violations > 0 && $antenna_round < $::env(ROUTE_ANTENNA_ROUNDS)} {
  incr antenna_round
  puts "eco route: antenna repair, round $antenna_round: $antenna_violations nets"
  repair_antennas
  detailed_route {*}$route_arguments
  set antenna_violations [check_antennas -report_file $antenna_report]
}

set route_violations [detailed_route_num_drvs]
release_clock_nets $held_clock_nets
set report [open $reports_dir/eco_route.txt w]
puts $report "routing violations: $route_violations"
puts $report "antenna violations: $antenna_violations after $antenna_round repair rounds"
puts $report "clock nets held as special wiring: [llength $held_clock_nets]"
puts $report "route time of attempt $attempt: [expr {[clock seconds] - $start}] s"
close $report
write_db $results_dir/6_2_eco_route.odb

if {$route_violations > 0 || $antenna_violations > 0} {
  error "eco route: $route_violations routing and $antenna_violations antenna violations remain"
}
if {![design_is_routed -verbose]} {
  error "eco route: some nets are not routed"
}
