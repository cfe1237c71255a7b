set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
# Setup is timed at SS. Every threshold voltage that synthesis may use is loaded.
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $liberty
    }
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DATABASE AND CONSTRAINTS
read_db $results_dir/$stage_input
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A constraint that matches nothing only warns in OpenSTA, so any warning while
# the constraints are read stops the flow.
utl::redirectStringBegin
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
  error "constraints/func.sdc: $message"
}

# The flow leaves the scan controls free, so that their nets are buffered and the
# shift paths are repaired too. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

source $platform_dir/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
