# Flat timing from scan_en and the reset ports in capture mode, one corner a session

set ::flat_session_only 1
source scripts/flat_timing.tcl

set corner $::env(CHECK_CORNER)
set side [dict get {ss max ff min} $corner]
set data_check [dict get {max setup min hold} $side]
set clear_check [dict get {max recovery min removal} $side]
set clear_gates $::env(CHECK_CLEAR_GATES)
set report [open $::env(CHECK_REPORT) w]

# Full names of pins or ports
proc names {objects} {
  return [lsort -unique [lmap object $objects { get_full_name $object }]]
}

# Names in the first list and not in the second
proc missing {wanted found} {
  set have {}
  foreach name $found {
    dict set have $name 1
  }
  return [lmap name $wanted { if {[dict exists $have $name]} continue; set name }]
}

# Pins of one library pin name over the flat design
proc flat_pins {pin_name} {
  return [get_pins -hierarchical -quiet */$pin_name]
}

# Endpoints driven from the given ports, with the library pin name
proc reached {ports pin_name} {
  set found {}
  foreach pin [get_fanout -from $ports -flat -endpoints_only] {
    if {[get_name $pin] eq $pin_name} {
      lappend found [get_full_name $pin]
    }
  }
  return [lsort -unique $found]
}

# What holds a pin through buffers and inverters: tie, test_mode or nothing.
# This follows the nets, because the fanin search stops at constants.
proc holder {pin} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      return ""
    }
    if {"test_mode" in [names [get_ports -quiet -of_objects $net]]} {
      return test_mode
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match TIE* $master]} {
      return tie
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return ""
}

if {[catch {
  set started [clock seconds]
  set tiles [read_flat_design $::env(CHECK_SDC)]
  puts $report "capture timing at $corner, $data_check and $clear_check, clocks $::env(CHECK_CLOCKS)"
  puts $report "constraints $::env(CHECK_SDC)"
  puts $report "netlists $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST)"
  puts $report "parasitics $::env(CHECK_TOP_SPEF) $::env(CHECK_TILE_SPEF)"
  foreach note [constraint_notes] {
    puts $report $note
  }

  set scan_enable [get_ports scan_en]
  set resets [get_ports {rst_n s_axil_aresetn}]
  if {[llength $scan_enable] != 1 || [llength $resets] != 2} {
    error "ports scan_en, rst_n and s_axil_aresetn not all found"
  }

  # Expected endpoints. Every scan enable of the flat netlist and every
  # clear pin of a flop with a clear must be driven from the ports, except
  # those that a tie cell or test_mode holds: the spare flops' scan enables
  # and the divider gate's test enable.
  set enables [reached $scan_enable SE]
  set held {}
  foreach name [missing [names [flat_pins SE]] $enables] {
    set source [holder [get_pins $name]]
    if {$source ne ""} {
      dict lappend held $source $name
    }
  }
  set all_enables [missing [names [flat_pins SE]] [concat {*}[dict values $held]]]
  set all_clears {}
  foreach pin [flat_pins RESETN] {
    if {[string match DFFASRHQN* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend all_clears [get_full_name $pin]
    }
  }
  set all_clears [lsort -unique $all_clears]
  set gated_clears [reached $scan_enable RESETN]
  set stage_clears [missing $all_clears $gated_clears]
  set reset_clears [missing [reached $resets RESETN] $stage_clears]

  # Synchronizer flops, whose clears the constraints cut. With test_mode held
  # their outputs must reach no timed or unconstrained endpoint beyond the
  # next stage. The search must still find the stage to stage paths.
  set stage_cells [get_cells -of_objects [get_pins $stage_clears]]
  set stage_pins {}
  set stage_clocks {}
  foreach pin [get_pins -of_objects $stage_cells] {
    dict set stage_pins [get_full_name $pin] 1
    if {[get_name $pin] eq "CLK"} {
      lappend stage_clocks $pin
    }
  }
  if {[llength $stage_clocks] != [llength $stage_clears] || [llength $stage_clears] == 0} {
    error "[llength $stage_clears] flops with a clear outside the clear gates, [llength $stage_clocks] clock pins"
  }
  set inside 0
  set escapes {}
  foreach path [find_timing_paths -from $stage_clocks -unconstrained -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $stage_pins $end]} {
      incr inside
    } else {
      lappend escapes "[get_full_name [get_property $path startpoint]] -> $end"
    }
  }
  puts $report "synchronizer flops [llength $stage_clears], paths from them to their own stages $inside, to anything else [llength $escapes]"
  if {[llength $escapes]} {
    error "[llength $escapes] paths leave the synchronizer flops in test mode, for example [lindex $escapes 0]"
  }
  if {$inside == 0} {
    error "no path found from the synchronizer flops, so the search proves nothing"
  }
  set selects {}
  foreach name [reached $scan_enable D] {
    if {[string match DFFASRHQN* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
      lappend selects $name
    }
  }

  puts $report "endpoints in the netlist, driven from the ports"
  puts $report [format "  %-36s %8s %8s" pins expected reached]
  set rows [list \
    "scan enables (SE) from scan_en" [llength $all_enables] [llength $enables] \
    "clear pins (RESETN) from scan_en" $clear_gates [llength $gated_clears] \
    "scan mux selects (D) from scan_en" $clear_gates [llength $selects] \
    "clear pins (RESETN) from the resets" $clear_gates [llength $reset_clears]]
  foreach {what expected count} $rows {
    puts $report [format "  %-36s %8d %8d" $what $expected $count]
  }
  foreach source {tie test_mode} {
    set pins [expr {[dict exists $held $source] ? [dict get $held $source] : {}}]
    puts $report [format "  %-36s %8d  %s" "scan enables held by $source" [llength $pins] [lindex $pins 0]]
  }
  foreach {what expected count} $rows {
    if {$count != $expected || $expected == 0} {
      error "$what: $count reached, $expected expected"
    }
  }
  set unreached [missing $all_enables $enables]
  if {[llength $unreached]} {
    error "[llength $unreached] scan enables not driven from scan_en, for example [lindex $unreached 0]"
  }
  set unreached [missing $gated_clears $reset_clears]
  if {[llength $unreached]} {
    error "[llength $unreached] gated clear pins not driven from a reset port, for example [lindex $unreached 0]"
  }
  set outside [missing $gated_clears $reset_clears]
  if {[llength $outside]} {
    error "clear pins gated by scan_en that no reset port reaches: $outside"
  }

  # Worst path to every endpoint of each port group, split into data and
  # clear checks by the endpoint's pin
  set worst {}
  set counts {}
  set timed {}
  foreach {source ports} [list scan_en $scan_enable resets $resets] {
    foreach path [find_timing_paths -from $ports -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      lassign [path_ends $path "from $source"] slack start end
      set kind [expr {[string match */RESETN $end] ? $clear_check : $data_check}]
      set key [list $source $kind]
      dict incr counts $key
      dict lappend timed $key $end
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $start $end]
      }
    }
  }

  # Every expected endpoint is timed, not only reached
  set timed_sets [list \
    "scan enables" [list scan_en $data_check] $all_enables \
    "scan mux selects" [list scan_en $data_check] $selects \
    "clear pins gated by scan_en" [list scan_en $clear_check] $gated_clears \
    "clear pins from the resets" [list resets $clear_check] $reset_clears]
  foreach {what key pins} $timed_sets {
    set untimed [missing $pins [expr {[dict exists $timed $key] ? [dict get $timed $key] : {}}]]
    if {[llength $untimed]} {
      error "[llength $untimed] of [llength $pins] $what have no timed $key path, for example [lindex $untimed 0]"
    }
  }

  set cut [missing $stage_clears [missing $stage_clears [dict get $timed [list resets $clear_check]]]]
  if {[llength $cut]} {
    error "[llength $cut] synchronizer clears still timed from the resets, for example [lindex $cut 0]"
  }

  puts $report "worst slack by source and check (ps)"
  puts $report [format "  %-8s %-9s %9s %9s  %s" from check endpoints slack "startpoint -> endpoint"]
  set overall 1e30
  foreach source {scan_en resets} {
    foreach kind [list $data_check $clear_check] {
      set key [list $source $kind]
      if {![dict exists $worst $key]} {
        error "no timed $kind path from $source"
      }
      lassign [dict get $worst $key] slack start end
      puts $report [format "  %-8s %-9s %9d %9.1f  %s -> %s" $source $kind [dict get $counts $key] $slack $start $end]
      set overall [expr {min($overall, $slack)}]
    }
  }
  puts $report [format "worst $data_check and $clear_check slack from scan_en and the resets %.1f ps" $overall]
  close $report
  set report ""

  set paths_file [file rootname $::env(CHECK_REPORT)]_paths.txt
  file delete $paths_file
  foreach {ports clears} [list $scan_enable $gated_clears $resets $reset_clears] {
    foreach target [list [list -to [get_pins $clears]] {}] {
      report_checks -from $ports {*}$target -path_delay $side -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $paths_file
    }
  }

  set report [open $::env(CHECK_REPORT) a]
  puts $report "worst paths in $paths_file"
  puts $report "runtime [expr {[clock seconds] - $started}] s"
  if {$overall < 0} {
    error [format "$data_check or $clear_check slack %.1f ps from scan_en or a reset port" $overall]
  }
  puts $report "CAPTURE TIMING PASS ($corner $data_check and $clear_check)"
  close $report
} message]} {
  if {$report eq ""} {
    set report [open $::env(CHECK_REPORT) a]
  }
  fail $message
}
puts "CAPTURE TIMING PASS ($corner $data_check and $clear_check)"
exit 0
