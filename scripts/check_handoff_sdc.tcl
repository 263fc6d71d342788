# Worst slack of one hand-off level, mode and corner against the sign-off figure

# scripts/handoff.mk sets the CHECK_* variables. The session reads only the
# hand-off folder and the kit's Liberty: run it from outside the repository.

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
}

# Runs a command with its messages captured; a warning or error stops the
# check, except those whose number is listed in allowed
proc quiet {command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "$command: $result\n$messages"
  }
  foreach line [split $messages \n] {
    if {[regexp {^Warning (\d+):} $line -> number] && $number in $allowed} continue
    if {[regexp -nocase {warning|error} $line]} {
      error "$command:\n$line"
    }
  }
}

# Run-time copies of the kit's clock-gate libraries (clock_gate_copy)
source [file join [file dirname [file normalize [info script]]] clock_gate_libs.tcl]

proc signoff_figure {json name} {
  package require json
  require_file $json
  set file [open $json]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report figures $name]} {
    error "no figure $name in $json"
  }
  set value [dict get $report figures $name]
  if {![string is double -strict $value]} {
    error "figure $name in $json is not a number: $value"
  }
  return [expr {$value * 1000.0}]
}

set handoff $::env(CHECK_HANDOFF)
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set figure ${check}_slack_${mode}_${corner}_ns
set label "[file rootname $::env(CHECK_SDC_NAME)] $corner $check"
set result [open $::env(CHECK_RESULT) w]

if {[catch {
  set netlist $handoff/$level.v
  set spef $handoff/$level.spef
  set sdc $handoff/$::env(CHECK_SDC_NAME)
  foreach path [list $netlist $spef $sdc] {
    require_file $path
  }

  # Libraries: the kit's cells and memories, and the hand-off views of the
  # hardened blocks that this level instantiates
  # (Warning 1212, on timing groups from output ports in the kit, is let through)
  foreach lib $::env(CHECK_LIBS) {
    require_file $lib
    quiet [list read_liberty [clock_gate_copy $lib $::env(CHECK_WORK)]] 1212
  }
  foreach block $::env(CHECK_BLOCKS) {
    set view $handoff/${block}_[string tolower $corner].lib
    require_file $view
    quiet [list read_liberty $view]
  }

  quiet [list read_verilog $netlist]
  quiet [list link_design $level]
  quiet [list read_spef $spef]

  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\M} $text]} {
    error "$sdc sources another file"
  }
  quiet [list read_sdc $sdc]

  # A load set by the constraints reaches the wires only once they are read again
  quiet [list read_spef $spef]

  # Checks that sign-off counts beyond setup and hold
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no timed $check path"
  }
  set reference [signoff_figure $::env(CHECK_REPORT_JSON) $figure]
  set difference [expr {$slack - $reference}]
  set verdict [expr {abs($difference) <= 1.0 ? "PASS" : "FAIL"}]
  puts $result [format "%-28s %10.3f ps  sign-off %10.3f ps  difference %7.3f ps  %s" \
    $label $slack $reference $difference $verdict]
  close $result
} message]} {
  puts $result "$label FAIL $message"
  close $result
  puts "FAIL $label: $message"
  exit 1
}
puts [format "%s %.3f ps (sign-off %.3f) %s" $label $slack $reference $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
