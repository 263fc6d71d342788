# Session set-up shared by the stages: libraries, design, constraints, wires

set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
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

# A constraint that names nothing stops the flow
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  error "constraints of $::env(SDC_FILE) do not all apply"
}

# Wire values of the kit; clock nets are estimated on M5
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE_CELLS)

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
# netlist without tap cells for the equivalence check
proc write_checkpoint_files {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
  set taps {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps [$master getName]
      }
    }
  }
  write_verilog -remove_cells $taps $::env(RESULTS_DIR)/$stage.v
}
