# Detailed route on the global routes

source flow/setup.tcl

set reports $::env(REPORTS_DIR)

detailed_route -output_drc $reports/detailed_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_antennas

# The checkpoint goes first, because extraction drops the router's patches
write_checkpoint_files detailed_route

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_stage detailed_route
