set stage_input 1_synth.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. Both
# have only QN, so the function is unchanged while scan_en is low. The scan input
# is left open here and connected when the chains are stitched after placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan: $replaced flops replaced by SDFH, $remaining other flops left"
if {$remaining > 0} {
  error "scan: $remaining flops have no scan twin"
}

write_db $results_dir/2_1_scan.odb
