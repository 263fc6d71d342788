# ECO on the routed database: the last setup, hold and slew misses, repaired
# on extracted wires, and the touched nets routed again

source flow/setup.tcl

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Capture mode
# Both signed-off modes hold scan_en by case analysis, so no repair sees the
# paths from it. Where a capture SDC is given, its mode gets a scene at FF
# for hold repair on the paths from scan_en and the reset ports. Hold on
# every other path of the mode is cut, because the signed-off modes time
# those paths. The first named mode takes the place of the default one and
# drops its constraints, so the functional ones are read again
# (read_constraints of flow/setup.tcl).

proc in_capture_mode {command} {
  if {$::capture_sdc ne ""} {
    set_mode capture
    uplevel 1 $command
    set_mode func
  }
}

set capture_sdc [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : ""}]
set capture_ports {scan_en rst_n s_axil_aresetn}
if {$capture_sdc ne ""} {
  set_mode func
  read_constraints $::env(SDC_FILE)
  set_mode capture
  define_scene capture_ff -mode capture -liberty $::env(LIB_FILES_FF)
  read_constraints $capture_sdc
  set other_inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_name $port] in $capture_ports ? [continue] : $port}
  }]
  set_false_path -hold -from $other_inputs
  set_false_path -hold -from [all_registers -clock_pins]
  set_mode func
}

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
# Hold keeps the same 10 ps in hand as the earlier stages. Through the
# functional repairs the capture mode holds scan_en and test_mode at 0, as
# the functional mode does, so that its scene gives them nothing new to repair.
global_route -start_incremental
in_capture_mode {set_case_analysis 0 [get_ports {scan_en test_mode}]}

# Slew, capacitance and fan-out
# Both signed-off modes hold scan_en by case analysis, and repair passes over
# a constant net, so the one repair runs with scan_en free and also covers
# the tree that fans it out to the scan flops and the tiles' pins. A BUFx2
# left driving a tile's 22 fF scan_en pin read 315 ps at sign-off against the
# pin's 296 ps limit. The sign-off's extraction, with via resistance, read
# slews over this one's on weak drivers of long nets, so a fifth of the
# limit is kept.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_hold -hold_margin 10

# Capture hold
# Only paths from the capture ports may come within reach of the repair. It
# mends the ends that miss the margin and pads no others, because a second
# full hold repair pads the functional ends again.
if {$capture_sdc ne ""} {
  in_capture_mode {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  foreach path [find_timing_paths -path_delay min -scenes capture_ff -slack_max 100 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {$start ni $capture_ports} {
      error "capture hold path from $start to [get_full_name [get_property $path endpoint]] is not cut"
    }
  }
  set count [llength [$block getInsts]]
  repair_hold -hold_margin 10 -hold_missed_only
  puts "ECO: [expr {[llength [$block getInsts]] - $count}] cells added by capture hold repair"
}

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
