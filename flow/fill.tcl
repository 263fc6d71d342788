# Filler and decap cells in every gap of the rows

source flow/setup.tcl

set reports $::env(REPORTS_DIR)

# Decaps first, then plain fillers for the gaps under 0.2 um. Each gap takes
# the threshold implant of its neighbours, so every threshold is offered.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
check_placement -verbose

# The router's checker on the filled rows: the fillers' M1 must clear the wires
detailed_route -check_only -output_drc $reports/fill_drc.rpt
write_checkpoint_files fill
