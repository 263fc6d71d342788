# Timing model of the routed tile at one corner from the sign-off's extraction

source flow/setup.tcl
set ::flat_session_only 1
source scripts/flat_timing.tcl

set name $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_SPEF)
set out $::env(VIEW_DIR)/${name}_$corner.lib

# A net that the parasitics name but the layout lacks shows as a warning, and
# a driver that they leave out shows in the annotation check.
require_file $spef
tee -variable spef_messages [list read_spef $spef]
if {[regexp -nocase {warning|error} $spef_messages]} {
  error "parasitics of $spef do not all apply:\n[join [lrange [split $spef_messages \n] 0 4] \n]"
}
check_annotation

# Same library name as the flow's view, so either file serves the top
file delete $out
write_timing_model -library_name ${name}_$corner $out
require_file $out
