# Run-time copies of the kit's clock-gate libraries for the timer's own sessions
#
# The kit's clock gates carry a condition on their clock-to-GCLK fall arc
# that this timer cannot settle once SE is held by case analysis, which
# leaves every register behind a gate unclocked in shift mode. As in the
# sign-off run, a run-time copy of the library drops that condition.
# Other libraries are returned as they are. Each session gives its own work
# folder, so that sessions side by side never write one copy.
proc clock_gate_copy {lib work} {
  set file [open $lib rb]
  set text [read $file]
  close $file
  if {[string match *.gz $lib]} {
    set text [zlib gunzip $text]
  }
  if {![string match *clock_gating_integrated_cell* $text]} {
    return $lib
  }
  set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  if {[regsub -all $pattern $text {\1} text] == 0} {
    error "clock gates of $lib have no conditional fall arc to drop"
  }
  file mkdir $work
  set copy [file join $work [regsub {\.gz$} [file tail $lib] {}]]
  set file [open $copy.part wb]
  puts -nonewline $file $text
  close $file
  file rename -force $copy.part $copy
  return $copy
}
