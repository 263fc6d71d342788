# ECO on the routed database: the last setup, hold and slew misses, repaired
# on extracted wires, and the touched nets routed again

source flow/setup.tcl

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_stage eco_before

# Cells as they stand: master and place
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states]

# Repairs
# Hold keeps the same 10 ps in hand as the earlier stages.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Nets whose cells are new, resized or moved lose their wires and are
# routed again
set after [cell_states]
set touched {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

write_checkpoint_files eco

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_stage eco
