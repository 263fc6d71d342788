# Views of the placed tile for the top: abstract LEF and slow-corner timing model

source flow/setup.tcl

set results $::env(RESULTS_DIR)
set name $::env(DESIGN_NAME)

# The timing model is written from the constraints without the driving cell
# (SDC_NO_DRIVERS), which would else be counted into every arc.
estimate_parasitics -placement
write_timing_model -library_name ${name}_ss $results/$name.lib

# M1 to M6 belong to the tile, whether or not they carry wires yet
write_abstract_lef -bloat_occupied_layers $results/$name.lef

write_db $results/abstract.odb
