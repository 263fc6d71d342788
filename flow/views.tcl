# Views of a routed level for the level above: a timing model at one corner,
# with the flow's extracted wires, and the abstract (written with the slow model)

source flow/setup.tcl

set results $::env(RESULTS_DIR)
set name $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

# One corner a session: with several loaded, every model would get the slow
# clock-to-output. The constraints come without the driving cell
# (SDC_NO_DRIVERS), which would else be counted into every arc.
read_spef $results/final.spef
set models [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $results}]
write_timing_model -library_name ${name}_$corner $models/${name}_$corner.lib

# Every routing layer of the level belongs to it, whether or not it carries wires
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/$name.lef
}
