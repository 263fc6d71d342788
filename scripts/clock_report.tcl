# Clock insertion delay and skew over every flop of the engine, flat, one corner a session

# The insertion delay of a flop is the late arrival of the rising edge at its
# clock pin, counted from the edge at the clk port. Skew is taken on the mean
# of the early and late arrivals, so that the 5% derate of the shared tree is
# not counted as skew. A flop of clk_axil counts for clk_axil only. Memory
# clock pins are listed apart, because the tree clocks them early on purpose.

set ::flat_session_only 1
source scripts/flat_timing.tcl

set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_REPORT) w]

proc group_of {name} {
  if {[regexp {^(g_tile\[[0-9]+\]\.u_tile)/} $name -> tile]} {
    return $tile
  }
  return top
}

if {[catch {
  set ::env(CHECK_CLOCKS) propagated
  read_flat_design $::env(CHECK_SDC)
  puts $report "clock insertion delay and skew at $corner, flat, clocks propagated"
  puts $report "netlists $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST)"
  puts $report "parasitics $::env(CHECK_TOP_SPEF) $::env(CHECK_TILE_SPEF)"
  foreach note [constraint_notes] {
    puts $report $note
  }

  set skew_limit $::env(CHECK_SKEW_LIMIT)
  set limits $::env(CHECK_LATENCY_LIMITS)
  set problems {}
  set claimed {}

  # clk_axil first, so that clk keeps only its own flops
  foreach clock [lsort -decreasing [dict keys $limits]] {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      error "no clock $clock in $::env(CHECK_SDC)"
    }
    set limit [dict get $limits $clock]
    set late {}
    set middle {}
    set memories {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $claimed $name]} continue
      dict set claimed $name $clock
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        dict set memories $name [get_property $pin arrival_max_rise]
        continue
      }
      set maximum [get_property $pin arrival_max_rise]
      set minimum [get_property $pin arrival_min_rise]
      if {![string is double -strict $maximum] || ![string is double -strict $minimum] || abs($maximum) > 1e6} {
        error "no clock arrival at $name ($minimum, $maximum)"
      }
      dict set late $name $maximum
      dict set middle $name [expr {($maximum + $minimum) / 2.0}]
    }
    if {[dict size $late] == 0} {
      error "no flop on $clock"
    }

    set values [dict values $late]
    set highest [tcl::mathfunc::max {*}$values]
    set lowest [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set centres [dict values $middle]
    set skew [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]

    puts $report ""
    puts $report [format "clock %s: %d flops, insertion delay max %.1f min %.1f mean %.1f ps (limit %s), skew %.1f ps (limit %s)" \
      $clock [dict size $late] $highest $lowest $mean $limit $skew $skew_limit]

    # By level and tile
    set groups {}
    dict for {name value} $late {
      dict lappend groups [group_of $name] $value
    }
    puts $report [format "  %-18s %6s %8s %8s %8s" group flops min mean max]
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      puts $report [format "  %-18s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
    }

    # Worst flops both ways
    set ranked [lsort -real -stride 2 -index 1 $late]
    puts $report "  latest flops"
    foreach {name value} [lrange $ranked end-9 end] {
      puts $report [format "    %8.1f  %s" $value $name]
    }
    puts $report "  earliest flops"
    foreach {name value} [lrange $ranked 0 9] {
      puts $report [format "    %8.1f  %s" $value $name]
    }

    if {[dict size $memories]} {
      puts $report "  memory clock pins, not counted as flops"
      foreach {name value} [lsort -real -stride 2 -index 1 $memories] {
        puts $report [format "    %8.1f  %s" $value $name]
      }
    }

    if {$highest > $limit} {
      lappend problems [format "%s insertion delay %.1f ps over %s ps" $clock $highest $limit]
    }
    if {$skew > $skew_limit} {
      lappend problems [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
    }
  }

  puts $report ""
  foreach problem $problems {
    puts $report "FAIL $problem"
  }
  if {[llength $problems]} {
    error "[llength $problems] limits missed at $corner"
  }
  puts $report "CLOCK REPORT PASS ($corner)"
  close $report
} message]} {
  fail $message
}
puts "CLOCK REPORT PASS ($corner)"
exit 0
