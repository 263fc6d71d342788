# Synthesis of one level, driven by the variables that tools.mk exports

set top $env(SYNTH_TOP)
set results $env(RESULTS_DIR)
set_thread_count $env(THREADS)

# Libraries
# Standard cells come first, because the first library sets the units (ps, fF).
foreach lib $env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef $env(SYNTH_LEF_FILES) {
  read_lef $lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(SYNTH_DONT_USE)

# Sources
set options [list -top $top -include rtl]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options $env(SYNTH_RTL_FILES)

# Registers as written
# Each RTL register keeps its own flop with the value of the source, so the
# sign-off check of the RTL and the equivalence check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates (u_icg of the clock gate wrapper) stay as placed,
# also those that are always enabled
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The reset synchronizers' test bypass stays as the two cells written, so that
# case analysis on test_mode cuts the raw reset
set bypass [get_cells -hierarchical {*u_bypass *u_functional}]
if {[llength $bypass]} {
  set_dont_touch $bypass
}

synthesize -effort $env(SYNTH_EFFORT)

report_results > $results/synth_results.txt
report_cell_usage -flat > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_netlist $results/synth.v
