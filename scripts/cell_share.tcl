# Placed cell count and SLVT share of a database, against the specification's
# limit of 32% SLVT. Usage: CHECK_INPUT=db.odb openroad -exit scripts/cell_share.tcl
set input $::env(CHECK_INPUT)
if {![file exists $input]} {
  puts "CELL SHARE FAIL: $input not found"
  exit 1
}
read_db $input

set cells 0
set slvt 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "CELL SHARE FAIL: no standard cells in $input"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "placed cells %d (taps and fill %d aside), SLVT %d = %.1f%%" $cells $taps $slvt $share]
if {$share > 32.0} {
  puts "CELL SHARE FAIL: SLVT share over 32%"
  exit 1
}
puts "CELL SHARE PASS"
