# Picture of the ECO's top: the patch's cells among the macros, the other
# cells left out so that the new ones show, whole and around the register
# file

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set patterns {eco_* u_control.u_regfile.saturated_count* u_control.u_regfile.error_saturation*
  u_potential.s?_saturated* u_potential.saturation*}
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set patch 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set patch 1
    }
  }
  if {$patch} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "ECO picture: $kept cells of the patch"

set options [list -display_option {Nets/* false}]
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_OUT)
save_image -resolution 0.05 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_ZOOM)
