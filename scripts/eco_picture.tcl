# Usage: PICTURE_INPUT=db.odb PICTURE_OUTPUT=out.png [PICTURE_MARGIN=um]
#   openroad -exit -no_init scripts/eco_picture.tcl
# The revision's new cells and their nets on its routed database: the cells
# that the ECO stage added (eco_flag_*, eco_halve_* and the halving flag flop)
# and every net that meets them are highlighted over the placement, in the box
# around the cells and their nets with a margin. Other routing is hidden.
foreach name {PICTURE_INPUT PICTURE_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "eco picture: $name is not set"
    exit 1
  }
}
read_db $::env(PICTURE_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {[info exists ::env(PICTURE_MARGIN)] ? $::env(PICTURE_MARGIN) : 4.0}]

set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_flag_* $name] || [string match eco_halve_* $name] ||
      [string match {u_channel_input.read_halve_q*} $name]} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] == 0} {
  puts "eco picture: no new cell in $::env(PICTURE_INPUT)"
  exit 1
}
set nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getName] ni $nets &&
        [llength [$net getITerms]] <= 64} {
      lappend nets [$net getName]
    }
  }
}
set boxes [lmap inst $new_cells {$inst getBBox}]
foreach name $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}
set x0 [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]) / $dbu - $margin}]
set y0 [expr {double([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]) / $dbu - $margin}]
set x1 [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / $dbu + $margin}]
set y1 [expr {double([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / $dbu + $margin}]
puts [format "eco picture: %d new cells and %d nets, area (%.1f, %.1f) to (%.1f, %.1f) um" [llength $new_cells] [llength $nets] $x0 $y0 $x1 $y1]
set net_selection [join [lmap name $nets {string cat "select -type Net -name " [list [string map {[ \\[ ] \\]} $name]] " -highlight 2"}] "\n"]

gui::show "
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  select -type Inst -name {eco_*} -highlight 0
  select -type Inst -name {u_channel_input.read_halve_q*} -highlight 1
  $net_selection
  gui::clear_selections
  save_image -area {$x0 $y0 $x1 $y1} -width 1200 $::env(PICTURE_OUTPUT)
" false
if {![file exists $::env(PICTURE_OUTPUT)]} {
  puts "eco picture: no picture written"
  exit 1
}
