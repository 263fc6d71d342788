# Session set-up shared by the stages: libraries, design, constraints, wires

set_thread_count $::env(THREADS)

# Corners: the slow one alone up to placement; from the clock tree on, the
# slow and the fast one together (CORNERS), or one alone for a timing view
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
set corner_libs [dict create ss LIB_FILES ff LIB_FILES_FF tt LIB_FILES_TT]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([dict get $corner_libs $corner]) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env([dict get $corner_libs $corners]) {
    read_liberty $lib
  }
}

if {$::env(FLOW_INPUT) ne "" && [file extension $::env(FLOW_INPUT)] eq ".odb"} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(FLOW_INPUT)
  link_design $::env(DESIGN_NAME)
}

# Behind the tree the clocks are propagated, and the port budgets count from
# the registers' mean clock arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}

# A constraint that names nothing stops the flow
# (STA-1122 comes from timing the tree with the fast libraries, whose XOR
# and XNOR cells lack an arc of the slow ones, and names no constraint.)
proc read_constraints {file} {
  tee -variable messages [list read_sdc $file]
  set messages [join [lsearch -all -inline -not [split $messages \n] {*STA-1122*}] \n]
  if {[regexp -nocase {warning|error} $messages]} {
    error "constraints of $file do not all apply"
  }
}
read_constraints $::env(SDC_FILE)

# Wire values of the kit; clock nets are estimated on M5
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE_CELLS)

# Hold repair: the delay cells of HOLD_CELLS are allowed there alone, so that
# no port, slew or setup buffer becomes a slow delay cell
proc repair_hold {args} {
  set cells {}
  if {[info exists ::env(HOLD_CELLS)]} {
    foreach pattern $::env(HOLD_CELLS) {
      set found [get_lib_cells -quiet $pattern]
      if {![llength $found]} {
        error "HOLD_CELLS pattern $pattern names no library cell"
      }
      lappend cells {*}$found
    }
  }
  if {[llength $cells]} {
    unset_dont_use $cells
  }
  catch {uplevel 1 [list repair_timing -hold {*}$args]} result options
  if {[llength $cells]} {
    set_dont_use $cells
  }
  return -options $options $result
}

# Routing layers, once a floorplan has tracks
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Every supply pin of every cell and macro on its net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# Every endpoint constrained and every register clocked, once the chains are stitched
proc check_constraints {} {
  with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  }
  if {$gaps ne ""} {
    puts $gaps
    error "constraints leave endpoints or clocks open"
  }
}

# Checkpoint of a stage: the database, a DEF for the open tools, and the
# netlist without tap, filler and decap cells for the equivalence check
proc write_checkpoint_files {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(RESULTS_DIR)/$stage.v
}

# Timing of a stage: worst paths and a summary at every corner of the session
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  set fields {slew cap fanout input_pins}
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields $fields -digits 1 \
    > $reports/${stage}_worst_paths.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields $fields -digits 1 \
    > $reports/${stage}_hold_paths.txt
  with_output_to_variable summary {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      puts "corner $corner setup"
      report_check_types -max_delay -scenes $corner -digits 1
      puts "corner $corner hold"
      report_check_types -min_delay -scenes $corner -digits 1
      report_clock_latency -scenes $corner -digits 1
      report_clock_skew -scenes $corner -digits 1
      report_clock_skew -hold -scenes $corner -digits 1
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set file [open $reports/${stage}_summary.txt w]
  puts $file $summary
  close $file
  puts $summary
}
