# Spare cells of a level: each spare by kind, place and use, counts by kind and
# region, and a picture with the spares highlighted. Reads a DEF, the list
# that the placement stage wrote and the taken spares; exits 1 on a miss or on
# anything it can't read.

set failures {}
proc fail {text} {
  lappend ::failures $text
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Driver and loads of a net, apart from the given pin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc other_loads {net self} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {$iterm ne $self} {
      incr loads
    }
  }
  return $loads
}

if {[catch {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(SPARES_DEF)
  set block [ord::get_db_block]

  # Spares as placed
  set file [open $::env(SPARES_PLACED)]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0 0] ne "name" || [llength $lines] < 2} {
    error "$::env(SPARES_PLACED) lists no spares"
  }
  set expected [dict create]
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 7} {
      error "unreadable line in $::env(SPARES_PLACED): $line"
    }
    lassign $line name kind master cluster region x y
    dict set expected $name [list $kind $master $cluster $region $x $y]
  }
  set taken $::env(SPARES_TAKEN)
  foreach name $taken {
    if {![dict exists $expected $name]} {
      fail "$name is taken but not in the placement list"
    }
  }

  set rows {}
  set uses [dict create free 0 taken 0]
  set kinds [dict create]
  set regions [dict create]
  dict for {name item} $expected {
    lassign $item kind master cluster region x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name is missing"
      continue
    }

    # Master and place as the placement stage left them
    set now [[$inst getMaster] getName]
    lassign [$inst getLocation] now_x now_y
    if {$now ne $master} {
      fail "$name is $now, placed as $master"
    }
    if {abs([um $now_x] - $x) > 0.001 || abs([um $now_y] - $y) > 0.001} {
      fail "$name moved from $x $y to [um $now_x] [um $now_y]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }

    # Inputs tied, a flop's clock on the tree, outputs unloaded. A tie cell
    # may drive spares, a taken one included. A fix rewires a taken spare's
    # data pins and outputs, so only its clock and its use are checked.
    set is_taken [expr {$name in $taken}]
    set clock -
    set misses {}
    set used 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL" || [other_loads $net $iterm] == 0} {
          continue
        }
        if {$kind ne "tie"} {
          set used 1
          lappend misses "$name/$pin is loaded ([$net getName])"
          continue
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} {
            set used 1
            lappend misses "$name/$pin drives [[$load getInst] getName]/[[$load getMTerm] getName], not a spare"
          }
        }
        if {[llength [$net getBTerms]]} {
          set used 1
          lappend misses "$name/$pin drives a port"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend misses "$name/$pin is open"
        continue
      }
      set driver [net_driver $net]
      if {[$mterm getSigType] eq "CLOCK"} {
        if {[$net getSigType] ne "CLOCK" || ($driver eq "NULL" && ![llength [$net getBTerms]])} {
          fail "$name/$pin is on [$net getName], not a clock net"
        } else {
          set clock [expr {$driver eq "NULL" ? [$net getName] : [$driver getName]}]
        }
      } elseif {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
        lappend misses "$name/$pin is on [$net getName], not tied"
      }
    }
    if {$is_taken && !$used} {
      fail "$name is taken, but its output drives no logic"
    } elseif {!$is_taken} {
      foreach text $misses {
        fail "$text, and $name is not in SPARES_TAKEN"
      }
    }

    set use [expr {$is_taken ? "taken" : "free"}]
    lappend rows [format "%-18s %-6s %-22s %7d %-7s %9.3f %9.3f  %-5s %s" $name $kind $master $cluster $region \
      [um $now_x] [um $now_y] $use $clock]
    dict incr uses $use
    dict incr kinds $kind
    dict incr regions "$region $kind"
  }

  # Spares that the list does not name
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
      fail "[$inst getName] is not in the placement list"
    }
  }

  # Cells of the level, spares, taps, fill and macros aside
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} &&
        ![string match DECAP* [$master getName]] && ![string match spare_* [$inst getName]]} {
      incr logic
    }
  }

  # Reach: Manhattan distance from each cell of the level to the middle of
  # the nearest cluster
  set middles {}
  dict for {name item} $expected {
    if {[lindex $item 0] eq "flop" && $name ni $taken && [set inst [$block findInst $name]] ne "NULL"} {
      set box [$inst getBBox]
      lappend middles [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set farthest 0
  set farthest_cell -
  set sum 0.0
  set measured 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [string match DECAP* [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e18
    foreach middle $middles {
      lassign $middle mx my
      set nearest [expr {min($nearest, abs($x - $mx) + abs($y - $my))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
    set sum [expr {$sum + $nearest}]
    incr measured
  }

  set report [open $::env(SPARES_REPORT) w]
  puts $report "Spare cells of $::env(DESIGN_NAME) in [file tail $::env(SPARES_DEF)]"
  puts $report ""
  set spares [expr {[tcl::mathop::+ {*}[dict values $kinds]] - ([dict exists $kinds tie] ? [dict get $kinds tie] : 0)}]
  puts $report [format "%d spares and %d tie cells beside %d cells of the level's own (%.2f%%)" $spares \
    [expr {[dict exists $kinds tie] ? [dict get $kinds tie] : 0}] $logic [expr {100.0 * $spares / $logic}]]
  if {$measured && [llength $middles]} {
    puts $report [format "Distance from a cell to the nearest free spare flop: %.1f um on average, %.1f um at most (%s)" \
      [um [expr {round($sum / $measured)}]] [um $farthest] $farthest_cell]
  }
  puts $report [format "%d taken by fixes: %s" [dict get $uses taken] [expr {[llength $taken] ? $taken : "none"}]]
  puts $report ""
  puts $report "kind   count"
  dict for {kind count} $kinds {
    puts $report [format "%-6s %5d" $kind $count]
  }
  puts $report ""
  puts $report "region  kind   count"
  foreach key [lsort [dict keys $regions]] {
    puts $report [format "%-7s %-6s %5d" {*}$key [dict get $regions $key]]
  }
  puts $report ""
  puts $report [format "%-18s %-6s %-22s %7s %-7s %9s %9s  %-5s %s" name kind master cluster region x_um y_um use clock]
  puts $report [join $rows \n]
  puts $report ""
  if {[llength $failures]} {
    puts $report [join [lmap text $failures { string cat "FAIL " $text }] \n]
  } else {
    puts $report "PASS every spare in place, free ones tied, unloaded and clocked, taken ones in use"
  }
  close $report

  # Picture
  # Highlighting needs the GUI, which a batch run lacks, so each spare gets
  # an obstruction five pixels wider all round in this session's copy: M9
  # for a free spare, and M8, ten pixels wider, for a taken one.
  set resolution $::env(PICTURE_RESOLUTION)
  set tech [[ord::get_db] getTech]
  dict for {name item} $expected {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      if {$name in $taken} {
        set layer [$tech findLayer M8]
        set margin [ord::microns_to_dbu [expr {10 * $resolution}]]
      } else {
        set layer [$tech findLayer M9]
        set margin [ord::microns_to_dbu [expr {5 * $resolution}]]
      }
      set box [$inst getBBox]
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
  }
  save_image -resolution $resolution -display_option {Nets/* false} $::env(SPARES_PICTURE)
} message]} {
  puts "FAIL $message"
  exit 1
}

foreach text $failures {
  puts "FAIL $text"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $spares spares in place, [dict get $uses taken] taken and in use, the others tied, unloaded and clocked"
