# The top at one corner and mode with one set of tile views: worst setup and
# hold slack, overall and through each group of the tiles' pins, and the
# slews and loads that the tiles' arcs see

# We run this in OpenROAD with the abstracts read, as sign-off does: the
# constraints' port budgets then leave the tiles and memories out of the
# tree's mean arrival, and follow the same reference register.

set ::flat_session_only 1
source scripts/flat_timing.tcl

set report [open $::env(TOP_REPORT) w]

# Slack, startpoint and endpoint of the worst of the paths, as one report line
proc path_line {label paths} {
  if {[llength $paths] == 0} {
    error "no $label path"
  }
  lassign [path_ends [lindex $paths 0] $label] slack start end
  return [format "%s %.1f ps from %s to %s" $label $slack $start $end]
}

# Minimum, median and maximum of a list of numbers, as one report line
proc spread_line {label unit values} {
  if {[llength $values] == 0} {
    error "no values for $label"
  }
  foreach value $values {
    if {![string is double -strict $value]} {
      error "$label: '$value' is not a number"
    }
  }
  set sorted [lsort -real $values]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  return [format "%s (%s): min %.2f median %.2f max %.2f" $label $unit [lindex $sorted 0] $median [lindex $sorted end]]
}

if {[catch {
  set started [clock seconds]

  # Libraries, abstracts, netlist
  foreach lib [concat $::env(TOP_LIBS) [list $::env(TOP_TILE_LIB)]] {
    require_file $lib
    read_liberty $lib
  }
  foreach lef $::env(TOP_LEFS) {
    require_file $lef
    read_lef $lef
  }
  require_file $::env(TOP_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design gce_top
  set tiles [get_cells -filter "ref_name == gce_tile" *]
  if {[llength $tiles] != [package_value TILES]} {
    error "[llength $tiles] tile instances in the top, [package_value TILES] expected"
  }

  # Parasitics before the constraints, whose port budgets follow the tree,
  # and again after them, because set_load comes after the first read
  require_file $::env(TOP_SPEF)
  require_file $::env(TOP_SDC)
  foreach step {spef sdc spef} {
    if {$step eq "sdc"} {
      set ::clock_tree_built 1
      set messages [captured [list read_sdc $::env(TOP_SDC)]]
      set_propagated_clock [all_clocks]
    } else {
      set messages [captured [list read_spef $::env(TOP_SPEF)]]
    }
    if {[regexp -nocase {warning|error} $messages]} {
      error "$step not read whole:\n[join [lrange [split [string trim $messages] \n] 0 4] \n]"
    }
  }
  check_annotation

  puts $report "top at $::env(TOP_CORNER), tile views $::env(TOP_TILE_LIB)"
  puts $report "netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF), constraints $::env(TOP_SDC)"

  # The register that the port budgets count from
  set references [lsort [array names ::clock_arrival::chosen]]
  if {[llength $references] == 0} {
    error "the constraints chose no reference register: the clocks are not propagated"
  }
  foreach key $references {
    lassign [split $key ,] clock pin
    puts $report "port budgets of $clock from $pin"
  }

  # The tiles' pins by port name, without the clock and the test controls,
  # which case analysis holds in every mode
  set groups {}
  foreach pin [get_pins -of_objects $tiles] {
    set port [regsub {\[[0-9]+\]$} [get_name $pin] ""]
    if {$port ni {clk scan_en test_mode}} {
      dict lappend groups $port $pin
    }
  }

  # Worst path overall and through each group of the tiles' pins. A group
  # that no timed path reaches gets a line that says so.
  foreach {check side} {setup max hold min} {
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    puts $report [path_line "worst $check" [find_timing_paths {*}$options]]
    foreach port [lsort [dict keys $groups]] {
      set pins [dict get $groups $port]
      set direction [get_property [lindex $pins 0] direction]
      set through [expr {$direction eq "output" ? "-through" : "-to"}]
      set paths [find_timing_paths $through $pins {*}$options]
      if {[llength $paths] == 0} {
        puts $report "$check at tile $port untimed"
      } else {
        puts $report [path_line "$check at tile $port" $paths]
      }
    }
  }

  # What the tiles' arcs see: clock slew, input slews (early and late), and
  # output loads. A load counts the tile pin's own capacitance, as the view's
  # load index does.
  set clock_pins [get_pins -of_objects $tiles -filter "name == clk"]
  set inputs {}
  set outputs {}
  dict for {port pins} $groups {
    if {[get_property [lindex $pins 0] direction] eq "output"} {
      lappend outputs {*}$pins
    } else {
      lappend inputs {*}$pins
    }
  }
  set clock_slews {}
  foreach pin $clock_pins {
    lappend clock_slews [get_property $pin slew_min] [get_property $pin slew_max]
  }
  set data_slews {}
  foreach pin $inputs {
    lappend data_slews [get_property $pin slew_min] [get_property $pin slew_max]
  }
  set loads {}
  foreach pin $outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    set text [captured [list report_net -digits 4 [get_full_name $net]]]
    if {![regexp -line {^\s*Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "no load of [get_full_name $pin] in:\n$text"
    }
    lappend loads [expr {$high eq "" ? $low : $high}]
  }
  puts $report [spread_line "tile clk slew" ps $clock_slews]
  puts $report [spread_line "tile input slew" ps $data_slews]
  puts $report [spread_line "tile output load" fF $loads]

  # The worst setup and hold paths through the tiles' pins in full
  puts $report ""
  foreach side {max min} {
    puts $report [captured [list report_checks -through [concat $inputs $outputs] -path_delay $side \
      -fields {slew cap} -digits 1]]
  }
  puts $report "runtime [expr {[clock seconds] - $started}] s"
} message]} {
  fail $message
}
close $report
exit 0
