# Constraints of one mode with every value resolved, written from a routed level for the hand-off

# The port budgets count from the register whose clock arrival lies nearest
# the mean arrival at the port registers (at_mean_arrival). Several registers
# lie within a fraction of a picosecond of that mean, and their late arrivals
# differ by up to a picosecond or two, so the pick must be made exactly as the
# sign-off run makes it: by OpenROAD's timer from the routed DEF, with the
# sign-off parasitics read before the constraints, and with the clock-gate
# libraries that drop the gate's conditional arc. Picked from the flow's
# database with the kit's own libraries, the top's stream ports counted from
# another register, 1.2 ps later in functional mode and 1.5 ps earlier in
# shift mode than in sign-off (runs/14).
#
# Sign-off times one corner a session and picks at each corner the register
# nearest that corner's mean, so a file is written for each corner from its
# own libraries (LIB_FILES; SDC_CORNER names the corner in the file's first
# line). On release 3.1's top the register picked at SS
# sits behind a clock gate with a delay buffer and lands 10.6 ps ahead of the
# mean at FF, and the SS file read the top's hold at FF 7 to 10 ps worse than
# sign-off; one register picked nearest both means read setup at SS 3.4 ps
# off (runs/33).

source [file join [file dirname [file normalize [info script]]] clock_gate_libs.tcl]

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty [clock_gate_copy $lib $::env(SDC_WORK)]
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(SDC_DEF)

# The sign-off parasitics go in before the constraints pick that register.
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
puts $file "# $::env(DESIGN_NAME), resolved from $::env(SDC_FILE) on $::env(SDC_DEF) and $::env(SDC_SPEF) ([string toupper $::env(SDC_CORNER)]) by scripts/resolve_sdc.tcl"
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $body
close $file
