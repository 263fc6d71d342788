# Global route, then repair on the routed estimates

source flow/setup.tcl

set reports $::env(REPORTS_DIR)

# Routing capacity
# A quarter of each layer is kept back for the detailed router's vias and
# pin access; M2 gives up more, because it carries most of the cell pin
# access under the M1 rails.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.4

global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# Repair on the routed estimates; the touched nets are routed again
# Hold keeps 10 ps in hand, as after the tree.
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage global_route
write_checkpoint_files global_route
