# Worst paths of the flat engine by class, one corner a session

set ::flat_session_only 1
source scripts/flat_timing.tcl

# Classes
# Each endpoint's worst path within CHECK_WINDOW of failing goes to the first
# class whose patterns match: name, start pattern, end pattern, clocks (same,
# cross or any). Patterns match instance names, and port names with "port:"
# ahead.
set classes {
  {"clk to clk_axil"                     {}                                            {}                                             cross}
  {"stream ports"                        {^port:(s_axis_|m_axis_)}                     {}                                             any}
  {"stream ports"                        {}                                            {^port:(s_axis_|m_axis_)}                           any}
  {"AXI4-Lite ports"                     {^port:s_axil_}                               {}                                             any}
  {"AXI4-Lite ports"                     {}                                            {^port:(s_axil_|axil_phase)}                        any}
  {"scan_in into the tiles, multicycle at the tile pins (not applied flat)" {^port:scan_in} {u_tile/}                                   any}
  {"other ports"                         {^port:}                                      {}                                             any}
  {"other ports"                         {}                                            {^port:}                                     any}
  {"tile: multiplier stage 1"            {u_tile/}                                     {u_tile/.*\.partial_(low|high)\[}              same}
  {"tile: multiplier stage 2"            {u_tile/}                                     {u_tile/.*\.product\[}                         same}
  {"tile: accumulate-and-hold loop"      {u_tile/}                                     {u_tile/.*\.acc\[}                             same}
  {"tile: result register"               {u_tile/}                                     {u_tile/.*\.result\[}                          same}
  {"tile: stall to clock-gate enables"   {u_tile/}                                     {u_tile/.*u_icg$}                              same}
  {"tile: operand registers"             {u_tile/}                                     {u_tile/(u_charge_shift\.|.*\.(coef|tag_)[a-z]*\[)} same}
  {"tile: result readout"                {u_tile/}                                     {u_tile/}                                      same}
  {"top: feeds into the tiles"           {^[^/]+$}                                     {u_tile/}                                      same}
  {"top: results from the tiles"         {u_tile/}                                     {^[^/]+$}                                      same}
  {"top: charge bank read to bank read register" {^u_charge_bank\..*u_macro$}                    {^u_bank_read\.}                               same}
  {"top: kernel read to coefficient"     {^u_sequencer\.u_kernel\.}                    {}                                             same}
  {"top: potential memory read"          {^u_potential\.g_memory}                      {}                                             same}
  {"top: stall control"                  {}                                            {^u_stall_ctrl\.}                              same}
  {"top: clock-gate enables"             {}                                            {u_icg$}                                       same}
  {"top: memory inputs"                  {}                                            {u_macro$}                         same}
}

# An endpoint or startpoint pin as its instance, a port as port:NAME
proc point_name {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return "port:$name"
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# Clock arrival at the register of a path's start or end pin (by name), the latest
# (max) or earliest (min), or "port" for a port
proc clock_arrival {name side} {
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  set cell [get_cells -of_objects [get_pins $name]]
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_register_clock]} {
      return [format %.1f [get_property $candidate arrival_${side}_rise]]
    }
  }
  return "none"
}

proc class_of {start end cross} {
  foreach class $::classes {
    lassign $class name start_pattern end_pattern clocks
    if {$clocks eq "cross" && !$cross} continue
    if {$clocks eq "same" && $cross} continue
    if {$start_pattern ne "" && ![regexp $start_pattern $start]} continue
    if {$end_pattern ne "" && ![regexp $end_pattern $end]} continue
    return $name
  }
  # the rest of the top by the module of the endpoint
  if {[regexp {^(u_[a-z_]+)} $end -> module]} {
    return "top: other, ending in $module"
  }
  return "other"
}

# Cells, cell delay and wire delay of a path's data part
proc path_split {path} {
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        incr cells
        set cell_delay [expr {$cell_delay + $step}]
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous $arrival
  }
  return [list $cells $cell_delay $wire_delay]
}

set corner $::env(CHECK_CORNER)
set side [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $side]
set window $::env(CHECK_WINDOW)
set report [open $::env(CHECK_REPORT) w]
fconfigure $report -buffering line

if {[catch {
  set tiles [read_flat_design $::env(CHECK_SDC)]
  puts $report "flat $check timing by class at $corner, core period $::env(CORE_PERIOD) ps, clocks $::env(CHECK_CLOCKS)"
  puts $report "netlists $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST)"
  puts $report "parasitics $::env(CHECK_TOP_SPEF) $::env(CHECK_TILE_SPEF)"
  foreach note [constraint_notes] {
    puts $report $note
  }

  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $window]
  set stats {}
  foreach end $ends {
    set slack [lindex [path_ends $end "of a path"] 0]
    set start [point_name [get_property $end startpoint]]
    set finish [point_name [get_property $end endpoint]]
    set cross [expr {[get_name [get_property $end startpoint_clock]] ne [get_name [get_property $end endpoint_clock]]}]
    set name [class_of $start $finish $cross]
    if {![dict exists $stats $name]} {
      dict set stats $name [dict create count 0 failing 0 tns 0.0 worst 1e30 path {}]
    }
    set entry [dict get $stats $name]
    dict incr entry count
    if {$slack < 0} {
      dict incr entry failing
      dict set entry tns [expr {[dict get $entry tns] + $slack}]
    }
    if {$slack < [dict get $entry worst]} {
      dict set entry worst $slack
      dict set entry path $end
    }
    dict set stats $name $entry
  }

  puts $report "endpoints within $window ps of failing: [llength $ends]"
  puts $report [format "%-46s %9s %8s %8s %10s %6s %8s %8s  %s" class worst within failing "total neg" cells "cell ps" "wire ps" "startpoint -> endpoint"]
  set order [lsort -real -index 1 [lmap name [dict keys $stats] { list $name [dict get $stats $name worst] }]]
  foreach item $order {
    set name [lindex $item 0]
    set entry [dict get $stats $name]
    set path [dict get $entry path]
    lassign [path_split $path] cells cell_delay wire_delay
    lassign [path_ends $path $name] slack start finish
    puts $report [format "%-46s %9.1f %8d %8d %10.1f %6d %8.1f %8.1f  %s -> %s" $name $slack [dict get $entry count] \
      [dict get $entry failing] [dict get $entry tns] $cells $cell_delay $wire_delay $start $finish]
  }

  # The worst path of each class, point by point, with the clock arrival at
  # both registers. Every path's points are copied out before the clock
  # arrivals are asked for, because a new timing query frees the path objects
  # (using one after that crashed the timer).
  set listings {}
  foreach item $order {
    set name [lindex $item 0]
    set path [dict get [dict get $stats $name] path]
    lassign [path_ends $path $name] slack start finish
    set points {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      set master [expr {$cell eq "" ? "port" : [get_property $cell ref_name]}]
      lappend points [list [get_property $point arrival] [get_full_name $pin] $master]
    }
    lappend listings [list $name $slack $start $finish $points]
  }
  set paths_file [file rootname $::env(CHECK_REPORT)]_paths.txt
  set listing [open $paths_file w]
  fconfigure $listing -buffering line
  foreach entry $listings {
    lassign $entry name slack start finish points
    puts $listing "\n== $name"
    puts $listing [format "slack %.1f ps, %s -> %s" $slack $start $finish]
    puts $listing "clock arrival, late and early: launching register [clock_arrival $start max] and\
      [clock_arrival $start min] ps, capturing register [clock_arrival $finish max] and [clock_arrival $finish min] ps"
    set previous ""
    foreach point $points {
      lassign $point arrival pin master
      set step [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
      puts $listing [format "%9.1f %7.1f  %-70s %s" $arrival $step $pin $master]
      set previous $arrival
    }
  }
  close $listing
  puts $report "worst path of each class in $paths_file"
  puts $report "CLASS TIMING DONE"
} message]} {
  fail $message
}
close $report
