# Clock insertion delay and skew over every flop of the engine, flat, one corner a session

# The insertion delay of a flop is the late arrival of the rising edge at its
# clock pin, counted from the edge at the clk port. Skew is taken on the mean
# of the early and late arrivals, so that the 5% derate of the shared tree is
# not counted as skew. A flop of clk_axil counts for clk_axil only. Memory
# clock pins count in both, and are listed apart as well with the registers
# that drive their inputs, because the tree clocks them early on purpose.

set ::flat_session_only 1
source scripts/flat_timing.tcl

set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_REPORT) w]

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
      set maximum [get_property $pin arrival_max_rise]
      set minimum [get_property $pin arrival_min_rise]
      if {![string is double -strict $maximum] || ![string is double -strict $minimum] || abs($maximum) > 1e6} {
        error "no clock arrival at $name ($minimum, $maximum)"
      }
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        dict set memories $name [list $cell $maximum [expr {($maximum + $minimum) / 2.0}]]
        continue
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
    set flop_skew [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]
    dict for {name item} $memories {
      lappend values [lindex $item 1]
      lappend centres [lindex $item 2]
    }
    set highest [tcl::mathfunc::max {*}$values]
    set lowest [tcl::mathfunc::min {*}$values]
    set skew [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]

    puts $report ""
    puts $report [format "clock %s: %d flops and %d memories, insertion delay max %.1f min %.1f ps (limit %s), skew %.1f ps (limit %s)" \
      $clock [dict size $late] [dict size $memories] $highest $lowest $limit $skew $skew_limit]
    puts $report [format "  flops alone: insertion delay mean %.1f ps, skew %.1f ps" $mean $flop_skew]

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

    # Memories against the registers that drive their inputs: how far ahead
    # the macro's clock comes, and the worst hold slack at its inputs
    if {[dict size $memories]} {
      puts $report "  memory clock pins against the registers that drive their inputs (centre arrivals)"
      puts $report [format "    %-46s %8s %8s %8s %8s %10s" memory late centre drivers ahead "hold slack"]
      dict for {name item} $memories {
        lassign $item cell maximum centre
        set inputs {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_full_name $input] ne $name} {
            lappend inputs $input
          }
        }
        set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          error "no timed path into $name"
        }
        # Slacks and start names first: reading an arrival afterwards may free the paths
        set worst_hold 1e9
        set starts {}
        foreach path $paths {
          set worst_hold [expr {min($worst_hold, [get_property $path slack])}]
          lappend starts [get_full_name [get_property $path startpoint]]
        }
        set sum 0.0
        set count 0
        foreach start $starts {
          # the start is the register's output; its arrival is taken at the clock pin
          if {![regsub {/[^/]+$} $start {/CLK} clock_name]} {
            continue
          }
          set clock_pin [get_pins -quiet $clock_name]
          if {[llength $clock_pin] != 1} {
            continue
          }
          set early [get_property $clock_pin arrival_min_rise]
          set late_arrival [get_property $clock_pin arrival_max_rise]
          set sum [expr {$sum + ($early + $late_arrival) / 2.0}]
          incr count
        }
        if {$count == 0} {
          error "no register drives $name"
        }
        set drivers [expr {$sum / $count}]
        puts $report [format "    %-46s %8.1f %8.1f %8.1f %8.1f %10.1f" [get_full_name $cell] $maximum $centre $drivers \
          [expr {$drivers - $centre}] $worst_hold]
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
