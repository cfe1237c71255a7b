set stage_input 2_4_pins.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# ROWS AND TAPS
# Rows are cut under each macro and its halo. Row pieces shorter than 14 um, as in
# the pin channels, are removed, because the tap inserter leaves them without taps.
set halo $::env(MACRO_HALO)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 14

write_db $results_dir/2_5_tapcells.odb
