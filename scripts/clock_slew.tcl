# Slew at every clock-tree pin against the constraints' clock-path limit, one level, mode and corner a session

# The limit is whatever the mode's constraints set with set_max_transition
# -clock_path, recorded as they are read. Constraints that set none make the
# check not applicable for that mode, and the report says so. The top is
# checked flat with every tile, the tile alone with its own constraints.

set ::flat_session_only 1
source scripts/flat_timing.tcl

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set report [open $::env(CHECK_REPORT) w]

# Every clock-path limit the constraints set, as {clock ps}
set ::clock_path_limits {}
set ::transition_calls 0
rename set_max_transition ::clock_slew_set_max_transition
proc set_max_transition {args} {
  incr ::transition_calls
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    if {[llength $words] != 2} {
      error "set_max_transition -clock_path not understood: $args"
    }
    lassign $words value objects
    foreach clock $objects {
      if {[catch {get_name $clock} name]} {
        set name [get_name [get_clocks $clock]]
      }
      lappend ::clock_path_limits $name $value
    }
  }
  uplevel 1 [list ::clock_slew_set_max_transition {*}$args]
}

# The constraint files as written, with those they source
proc constraint_files {file} {
  set files [list $file]
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {line path} [regexp -all -inline -line {^\s*source\s+(\S+)} $text] {
    if {[file readable $path] && [string match constraints/* $path]} {
      lappend files {*}[constraint_files $path]
    }
  }
  return $files
}

if {[catch {
  puts $report "clock-path slew of $level, mode $mode, corner $corner"
  require_file $sdc

  # Netlists and constraints; clocks ideal until the limit is known
  set ::env(CHECK_CLOCKS) ideal
  set tiles {}
  if {$level eq "gce_top"} {
    set tiles [read_flat_netlists]
  } else {
    read_libraries
    require_file $::env(CHECK_TILE_NETLIST)
    read_verilog $::env(CHECK_TILE_NETLIST)
    link_design gce_tile
  }
  read_constraints $sdc $tiles
  foreach note [constraint_notes] {
    puts $report $note
  }

  set files [constraint_files $sdc]
  set mentions 0
  foreach file $files {
    set handle [open $file]
    incr mentions [regexp -all -line {^\s*set_max_transition\M.*-clock_path} [read $handle]]
    close $handle
  }
  puts $report "constraints read: [join $files {, }]"
  puts $report "set_max_transition calls $::transition_calls, with -clock_path [expr {[llength $::clock_path_limits] / 2}] clocks, lines naming -clock_path $mentions"

  if {[llength $::clock_path_limits] == 0} {
    if {$mentions} {
      error "the constraints name set_max_transition -clock_path in $mentions lines, but none took effect"
    }
    puts $report "NOT APPLICABLE: the $mode constraints of $level set no clock-path slew limit"
    puts $report "CLOCK SLEW PASS (not applicable, $level $mode $corner)"
    close $report
    puts "CLOCK SLEW PASS (not applicable, $level $mode $corner)"
    exit 0
  }

  set limit_of {}
  foreach {clock value} $::clock_path_limits {
    if {![dict exists $limit_of $clock] || $value < [dict get $limit_of $clock]} {
      dict set limit_of $clock $value
    }
  }
  dict for {clock value} $limit_of {
    puts $report "limit $clock $value ps"
  }

  # Parasitics, then the tree as built
  if {$level eq "gce_top"} {
    read_flat_parasitics $tiles
  } else {
    require_file $::env(CHECK_TILE_SPEF)
    read_spef $::env(CHECK_TILE_SPEF)
  }
  check_annotation
  set_propagated_clock [all_clocks]

  # Every leaf pin on a clock network: buffers, inverters, gates, muxes,
  # flop and memory clock pins
  set checked 0
  set over {}
  set worst {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set limit ""
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $limit_of $name] && ($limit eq "" || [dict get $limit_of $name] < $limit)} {
        set limit [dict get $limit_of $name]
      }
    }
    if {$limit eq ""} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no slew at [get_full_name $pin]"
    }
    incr checked
    lappend worst [list $slew $limit [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
    if {$slew > $limit} {
      lappend over [list $slew $limit [get_full_name $pin]]
    }
  }
  if {$checked == 0} {
    error "no clock-tree pin under a limit"
  }

  set worst [lsort -real -decreasing -index 0 $worst]
  puts $report "clock-tree pins checked $checked, over the limit [llength $over]"
  puts $report "highest slews (ps, limit, pin, cell)"
  foreach item [lrange $worst 0 19] {
    puts $report [format "  %8.1f %6s  %s (%s)" {*}$item]
  }
  if {[llength $over]} {
    error [format "%d clock-tree pins over the limit, worst %.1f ps at %s" [llength $over] \
      [lindex [lsort -real -decreasing -index 0 $over] 0 0] [lindex [lsort -real -decreasing -index 0 $over] 0 2]]
  }
  puts $report "CLOCK SLEW PASS ($level $mode $corner)"
  close $report
} message]} {
  fail $message
}
puts "CLOCK SLEW PASS ($level $mode $corner)"
exit 0
