# First global placement, timing driven, ahead of the scan stitch

source flow/setup.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_checkpoint_files global_place
