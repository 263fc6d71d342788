# Flat timing of the stall and broadcast paths from the top into every tile,
# and of the whole design, one corner a session

# scripts/checks.mk sets the CHECK_* variables. We run this in OpenSTA: OpenROAD
# takes the same commands (after the LEF files), but its hierarchical link
# left the tiles' port nets without parasitics. With CHECK_ESTIMATE_DEF set,
# OpenROAD runs it to write a placed level's estimated parasitics instead.
# The clock and slew checks source this file for the same flat session.

proc fail {message} {
  puts "FAIL $message"
  if {[info exists ::report]} {
    puts $::report "FAIL $message"
    close $::report
  }
  exit 1
}

proc package_value {name} {
  set file [open rtl/gce_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\[0-9\]+)" $text -> value]} {
    error "no $name in rtl/gce_pkg.sv"
  }
  return $value
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty file $path"
  }
}

# Runs a command with its messages captured; an error stops the check
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "$command: $result\n$messages"
  }
  return $messages
}

proc read_libraries {} {
  foreach lib $::env(CHECK_LIBS) {
    require_file $lib
    read_liberty $lib
  }
}

# Constraints, stopping at any warning or error they raise. The top's
# constraints may name pins of the tile, written for it as a block; in the
# flat netlist those are hierarchical pins, so an exception on them does not
# apply here and is listed as a note.
proc read_constraints {sdc {tiles {}}} {
  require_file $sdc
  set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
  set messages [captured [list read_sdc $sdc]]
  set ::constraint_notes {}
  set tile_names [lmap tile $tiles { get_full_name $tile }]
  foreach line [split $messages "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning 1551: .* '([^']+)/[^'/]+' is not a valid (end|start)point\.$} $line -> instance] && $instance in $tile_names} {
      lappend ::constraint_notes $line
    } elseif {[regexp -nocase {warning|error} $line]} {
      error "constraints $sdc do not all apply:\n$line"
    }
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Notes on the constraints for a report
proc constraint_notes {} {
  if {[llength $::constraint_notes] == 0} {
    return {}
  }
  return [list "note: [llength $::constraint_notes] constraint objects are tile pins, hierarchical in the flat netlist, so their exceptions do not apply here, for example" \
    "  [lindex $::constraint_notes 0]"]
}

# Every driver carries parasitics except a driver alone on its net (an
# unloaded output pin, or an input port that nothing reads). A net that ends
# on a port alone, such as an output buffer's, counts too, because its wire
# to the pin shape is in the layout.
proc check_annotation {} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set open {}
  set section ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      continue
    }
    if {$section eq ""} {
      error "annotation report line not understood: $line"
    }
    set pin [get_pins -quiet $line]
    set port [get_ports -quiet $line]
    if {[llength $pin] + [llength $port] != 1} {
      error "annotation report names no single pin or port: $line"
    }

    # A port's net goes by the port's name, since the timer takes no port
    # in -of_objects. An open output pin gives the null object for its net.
    if {[llength $port]} {
      set net [get_nets -quiet $line]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net in {"" NULL}} {
      continue
    }
    set pins [llength [get_pins -quiet -of_objects $net]]
    set ports [llength [get_ports -quiet -of_objects $net]]
    if {$section eq "unannotated" && $pins + $ports <= 1} {
      continue
    }
    lappend open "$section $line"
  }
  if {[llength $open]} {
    error "[llength $open] drivers without parasitics: [lrange $open 0 9]"
  }
}

# The tile instance that a flat pin or register name lies in, or top
proc group_of {name} {
  if {[regexp {^(g_tile\[[0-9]+\]\.u_tile)/} $name -> tile]} {
    return $tile
  }
  return top
}

# Slack, startpoint and endpoint of a timing path; what names the path in an error
proc path_ends {path what} {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "slack $what not a number: $slack"
  }
  return [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Both netlists linked flat; returns the tile instances
proc read_flat_netlists {} {
  read_libraries
  if {[info commands ::ord::get_db] ne ""} {
    foreach lef $::env(CHECK_LEFS) {
      require_file $lef
      read_lef $lef
    }
  }
  require_file $::env(CHECK_TILE_NETLIST)
  require_file $::env(CHECK_TOP_NETLIST)
  read_verilog $::env(CHECK_TILE_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  if {[info commands ::ord::get_db] ne ""} {
    link_design -hier gce_top
  } else {
    link_design gce_top
  }

  set tiles [get_cells -filter "ref_name == gce_tile" *]
  if {[llength $tiles] != [package_value TILES]} {
    error "[llength $tiles] tile instances in the top, [package_value TILES] expected"
  }
  return $tiles
}

# The top's parasitics, and the tile's for each instance
proc read_flat_parasitics {tiles} {
  require_file $::env(CHECK_TOP_SPEF)
  require_file $::env(CHECK_TILE_SPEF)
  set messages [captured [list read_spef $::env(CHECK_TOP_SPEF)]]
  foreach tile $tiles {
    append messages [captured [list read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)]]
  }
  # A parasitics file from another netlist, or one whose net and instance
  # names clash, shows as warnings
  if {[regexp -nocase {warning|error} $messages]} {
    set clashes {}
    foreach {line name} [regexp -all -inline -line {pin ([^ :]+):[0-9]+ not found} $messages] {
      if {[get_cells -quiet $name] ne "" && [get_nets -quiet $name] ne ""} {
        dict incr clashes $name
      }
    }
    set cause [expr {[dict size $clashes] ? "an instance and a net share the name of [dict keys $clashes], so their nodes are ambiguous" : "they do not match the netlists"}]
    error "parasitics not read whole, $cause:\n[join [lrange [split $messages "\n"] 0 4] "\n"]"
  }
}

# The whole flat session. The top's set_load comes after the first read of
# the parasitics, so they are read again once the constraints are in.
proc read_flat_design {sdc} {
  set tiles [read_flat_netlists]
  read_flat_parasitics $tiles
  read_constraints $sdc $tiles
  read_flat_parasitics $tiles
  check_annotation
  return $tiles
}

# Placement estimate of one level's parasitics
proc write_estimated_spef {} {
  read_libraries
  foreach lef $::env(CHECK_LEFS) {
    require_file $lef
    read_lef $lef
  }
  require_file $::env(CHECK_ESTIMATE_DEF)
  read_def $::env(CHECK_ESTIMATE_DEF)
  # Clocks count as propagated, so their nets are estimated too
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(CHECK_ESTIMATE_SPEF)
  require_file $::env(CHECK_ESTIMATE_SPEF)
}

if {[info exists ::env(CHECK_ESTIMATE_DEF)]} {
  if {[catch write_estimated_spef message]} {
    fail "estimate from $::env(CHECK_ESTIMATE_DEF): $message"
  }
  puts "estimated parasitics written to $::env(CHECK_ESTIMATE_SPEF)"
  exit 0
}

if {[info exists ::flat_session_only]} {
  return
}

set corner $::env(CHECK_CORNER)
set side [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $side]
set report [open $::env(CHECK_REPORT) w]

if {[catch {
  set started [clock seconds]
  set tiles [read_flat_design $::env(CHECK_SDC)]
  puts $report "flat $check timing at $corner, clocks $::env(CHECK_CLOCKS), core period [get_property [get_clocks clk] period] ps"
  puts $report "netlists $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST)"
  puts $report "parasitics $::env(CHECK_TOP_SPEF) $::env(CHECK_TILE_SPEF)"
  foreach note [constraint_notes] {
    puts $report $note
  }

  # Sources of the tile feeds: every startpoint behind a feed_* pin must be
  # a register of the top.
  set sources {}
  set pins_of {}
  foreach tile $tiles {
    set feeds {}
    foreach pin [get_pins -of_objects $tile] {
      if {[string match feed_* [get_name $pin]] && [get_property $pin direction] eq "input"} {
        lappend feeds $pin
      }
    }
    if {[llength $feeds] == 0} {
      error "tile [get_full_name $tile] has no feed pins"
    }
    dict set pins_of [get_full_name $tile] $feeds
    foreach start [get_fanin -to $feeds -startpoints_only -flat] {
      if {![get_property $start is_register_clock]} {
        error "[get_full_name $start] reaches a feed pin of [get_full_name $tile] and is no register clock pin"
      }
      set instance [get_cells -of_objects $start]
      dict set sources [get_full_name $instance] [get_property $instance ref_name]
    }
  }
  puts $report "source registers [dict size $sources]"
  foreach name [lsort [dict keys $sources]] {
    if {[regexp {stall|hold} $name]} {
      puts $report "  [dict get $sources $name] $name"
    }
  }

  # Stall and broadcast feeds: the stall and hold registers reach every
  # tile, and each tile's copy of the coefficient and its tags comes from
  # the sequencer's registers for that tile.
  set groups {stall {feed_stall feed_hold} broadcast {feed_coef* feed_tag*}}
  set group_sources {stall {^u_stall_ctrl\.(stall|hold)_reg\$} broadcast {^u_sequencer\.g_coef\[(\d+)\]\.(coef|tag)\[}}
  set group_of {}
  dict for {tile feeds} $pins_of {
    set index [regsub {^g_tile\[(\d+)\].*} $tile {\1}]
    dict for {group patterns} $groups {
      set members {}
      foreach pin $feeds {
        foreach pattern $patterns {
          if {[string match $pattern [get_name $pin]]} {
            lappend members $pin
          }
        }
      }
      if {[llength $members] == 0} {
        error "tile $tile has no $group feed pins"
      }
      foreach pin $members {
        dict set group_of [get_full_name $pin] $group
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
          set register [get_full_name [get_cells -of_objects $start]]
          if {![regexp [dict get $group_sources $group] $register -> copy] || ($group eq "broadcast" && $copy ne $index)} {
            error "$group feed [get_full_name $pin] starts at $register, not at a $group register of the top for this tile"
          }
        }
      }
    }
  }

  # Worst path through each feed pin of each tile
  puts $report [format "%-18s %-20s %9s  %s" tile pin slack "startpoint -> endpoint"]
  set worst_of {}
  set group_worst {}
  set group_pins {}
  set paths 0
  dict for {tile feeds} $pins_of {
    dict set worst_of $tile 1e30
    foreach pin $feeds {
      set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        error "no timed path through [get_full_name $pin]"
      }
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      lassign [path_ends $worst "through [get_full_name $pin]"] slack start end
      incr paths
      puts $report [format "%-18s %-20s %9.1f  %s -> %s" $tile [get_name $pin] $slack $start $end]
      dict set worst_of $tile [expr {min([dict get $worst_of $tile], $slack)}]
      if {[dict exists $group_of [get_full_name $pin]]} {
        set key [list $tile [dict get $group_of [get_full_name $pin]]]
        dict incr group_pins $key
        if {![dict exists $group_worst $key] || $slack < [lindex [dict get $group_worst $key] 0]} {
          dict set group_worst $key [list $slack $start $end]
        }
      }
    }
  }

  # Summary and the worst path of each tile in full
  puts $report "worst $check slack per tile (ps)"
  set overall 1e30
  dict for {tile slack} $worst_of {
    puts $report [format "  %-18s %9.1f" $tile $slack]
    set overall [expr {min($overall, $slack)}]
  }
  puts $report [format "overall worst $check slack %.1f ps over %d feed pins" $overall $paths]

  puts $report "worst $check slack per tile from the stall and broadcast registers (ps)"
  puts $report [format "  %-18s %-10s %5s %9s  %s" tile group pins slack "startpoint -> endpoint"]
  set stall_broadcast 1e30
  dict for {tile feeds} $pins_of {
    set tile_worst {}
    foreach group [dict keys $groups] {
      lassign [dict get $group_worst [list $tile $group]] slack start end
      puts $report [format "  %-18s %-10s %5d %9.1f  %s -> %s" $tile $group \
        [dict get $group_pins [list $tile $group]] $slack $start $end]
      if {$tile_worst eq "" || $slack < [lindex $tile_worst 0]} {
        set tile_worst [list $slack $start $end]
      }
    }
    lassign $tile_worst slack start end
    puts $report [format "  %-18s %-10s %5s %9.1f  %s -> %s" $tile worst "" $slack $start $end]
    set stall_broadcast [expr {min($stall_broadcast, $slack)}]
  }
  puts $report [format "worst $check slack from the stall and broadcast registers %.1f ps" $stall_broadcast]

  # Whole design: the worst path to every endpoint, flat, by where it starts
  # and ends. Each tile is also signed off alone and the top with the tiles'
  # timing views; flat, a tile's own paths see the whole tree and the top's
  # wires at once.
  set period [get_property [get_clocks clk] period]
  set whole {}
  set whole_count {}
  set endpoints 0
  set scan_ends 0
  set scan_worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    lassign [path_ends $path "over the whole design"] slack start end
    incr endpoints
    set from [group_of $start]
    set to [group_of $end]
    # The top's constraints give the scan_in ports' paths into the tiles a
    # second cycle in functional mode, on the tiles' pins, which the flat
    # netlist does not have: those setup paths are counted apart, with the
    # second cycle added.
    if {$check eq "setup" && [string match scan_in* $start] && $to ne "top"} {
      incr scan_ends
      if {$scan_worst eq "" || $slack < [lindex $scan_worst 0]} {
        set scan_worst [list $slack $start $end]
      }
      continue
    }
    if {$from eq $to} {
      set kind [expr {$from eq "top" ? "inside the top" : "inside a tile"}]
    } elseif {$from eq "top"} {
      set kind "top into a tile"
    } elseif {$to eq "top"} {
      set kind "tile into the top"
    } else {
      set kind "tile into another tile"
    }
    dict incr whole_count $kind
    if {![dict exists $whole $kind] || $slack < [lindex [dict get $whole $kind] 0]} {
      dict set whole $kind [list $slack $start $end]
    }
  }
  if {$endpoints == 0 || ![dict exists $whole "inside a tile"] || ![dict exists $whole "inside the top"]} {
    error "whole design: no timed paths inside the tiles or inside the top ($endpoints endpoints)"
  }
  puts $report "worst $check slack over the whole design, flat ($endpoints endpoints), by where the worst path to each endpoint starts and ends"
  puts $report [format "  %-24s %9s %9s  %s" kind endpoints slack "startpoint -> endpoint"]
  set whole_worst 1e30
  dict for {kind worst} $whole {
    lassign $worst slack start end
    puts $report [format "  %-24s %9d %9.1f  %s -> %s" $kind [dict get $whole_count $kind] $slack $start $end]
    set whole_worst [expr {min($whole_worst, $slack)}]
  }
  if {$scan_ends} {
    lassign $scan_worst slack start end
    set slack [expr {$slack + $period}]
    puts $report [format "  %-24s %9d %9.1f  %s -> %s (two cycles, as the constraints give)" \
      "scan_in into a tile" $scan_ends $slack $start $end]
    set whole_worst [expr {min($whole_worst, $slack)}]
  }
  puts $report [format "whole design worst $check slack %.1f ps" $whole_worst]
  close $report
  set report ""

  set paths_file [file rootname $::env(CHECK_REPORT)]_paths.txt
  file delete $paths_file
  dict for {tile feeds} $pins_of {
    report_checks -through $feeds -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $paths_file
  }

  set report [open $::env(CHECK_REPORT) a]
  puts $report "worst path of each tile in $paths_file"
  puts $report "runtime [expr {[clock seconds] - $started}] s"
  if {$overall < 0} {
    error [format "$check slack %.1f ps on a path into a tile" $overall]
  }
  if {$whole_worst < 0} {
    error [format "$check slack %.1f ps over the whole design" $whole_worst]
  }
  puts $report "FLAT TIMING PASS ($corner $check)"
  close $report
} message]} {
  if {$report eq ""} {
    set report [open $::env(CHECK_REPORT) a]
  }
  fail $message
}
puts "FLAT TIMING PASS ($corner $check)"
exit 0
