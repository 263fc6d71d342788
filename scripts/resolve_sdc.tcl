# Constraints of one mode with every value resolved, written from a routed level for the hand-off

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# The port budgets count from the register nearest the mean clock arrival, so
# the sign-off parasitics go in before the constraints pick that register.
# Read later, the register is picked from unannotated wires.
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1

tee -variable messages [list read_sdc $::env(SDC_FILE)]
if {[regexp -nocase {warning|error} $messages]} {
  error "constraints of $::env(SDC_FILE) do not all apply:\n$messages"
}

set written $::env(SDC_OUT).written
write_sdc -digits 6 $written

# Header and units
# The written file holds ps and fF without saying so; set_units makes a
# reader with other library units stop instead of misreading every value.
set file [open $written]
set body [read $file]
close $file
file delete $written

foreach command {source at_mean_arrival mean_clock_arrival} {
  if {[regexp -line "^\\s*$command\\M" $body]} {
    error "written constraints still call $command"
  }
}

set file [open $::env(SDC_OUT) w]
puts $file "# $::env(DESIGN_NAME), resolved from $::env(SDC_FILE) on $::env(FLOW_INPUT) and $::env(SDC_SPEF) (SS) by scripts/resolve_sdc.tcl"
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $body
close $file
