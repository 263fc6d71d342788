# Final views of a level: database, DEF, netlist, and the extracted wires

source flow/setup.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The database and the DEF go first, because extraction drops the router's
# patches
write_checkpoint_files final

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef $results/final.spef

report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
detailed_route -check_only -output_drc $reports/final_drc.rpt
