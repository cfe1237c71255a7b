yosys -import
set platform_dir $::env(PLATFORM_DIR)
set objects_dir $::env(ECO_OBJECTS)
file mkdir $objects_dir

set liberty_args {}
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      lappend liberty_args -liberty $liberty
    }
  }
}
proc read_cells {} {
  foreach {option liberty} $::liberty_args {
    read_liberty -lib $liberty
  }
  foreach macro {fakeregfile_128x64 fakeram_256x128} {
    read_liberty -lib $::platform_dir/lib/NLDM/$macro.lib
  }
}

# HALVING LANES
# The lanes are cut out of the patched decode core, as the cone of channel_llr
# back to the module's inputs, so that the RTL patch stays their only source.
# In the base netlist the channel word exists only after the AND with the
# channel select, so the lanes are fed from there. Halving maps zero to zero,
# so halving after the AND gives what the RTL gives.
foreach file $::env(ECO_FILES) {
  read_verilog -defer -sv -D SYNTHESIS $file
}
# The macros are black boxes here, taken from their Liberty views: their
# simulation models carry the idle clock check, whose real-time variables
# Yosys does not read.
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
}
hierarchy -top decode_core
yosys proc
opt_clean
yosys cd decode_core
select -set lanes w:channel_llr %ci*
submod -name halving_lanes @lanes
yosys cd
read_verilog $::env(PROJECT_ROOT)/eco/halving_patch.v
hierarchy -top halving_patch

# The base's synthesis settings: LVT before SLVT at SS, no adder map, the
# flow's cells not to use, and the clock period with the port driver and load.
# ABC's own script takes the place of the flow's speed script, which mapped the
# lanes to 190 cells against 145, because the revision may touch at most 200
# cells and the channel read path has several hundred ps of setup slack.
read_cells
set dont_use_args {}
foreach pattern $::env(FLOW_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}
set constraints [open $objects_dir/patch_abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

synth -top halving_patch -flatten -noabc
opt -purge
techmap
opt
setundef -zero
abc {*}$liberty_args {*}$dont_use_args \
  -constr $objects_dir/patch_abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert
tee -o $objects_dir/halving_patch_stat.txt stat {*}$liberty_args
write_blif -gates $objects_dir/halving_patch.blif

# FLAG FLOP
# Its next state is copied from the revision's netlist: the cone of its D pin
# back to registers, whose names match those of the base, and those registers.
design -reset
read_cells
read_verilog $::env(ECO_NETLIST)
hierarchy -top $::env(DESIGN_NAME)
yosys cd $::env(DESIGN_NAME)
select -set flop c:$::env(ECO_FLOP)
select -assert-count 1 @flop
select -set cone @flop %ci*:-DFFHQNx1_ASAP7_75t_L\[QN\]:-ICGx1_ASAP7_75t_L\[GCLK\]
select -set kept @cone %ci1
delete @kept %n
yosys cd
tee -o $objects_dir/flag_cone_stat.txt stat
write_blif -gates -cname $objects_dir/flag_cone.blif
