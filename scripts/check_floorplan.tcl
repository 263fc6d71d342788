# Floorplan and scan check of a placed level: reads its DEF and the flow's settings.
# Run by OpenROAD from the repository root; exits 1 on a miss or on anything it can't read.

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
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

# Which edge of the die a pin lies on
proc pin_side {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set sides {}
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  return $sides
}

proc pin_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

proc routing_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Whether an instance name matches SCAN_EXCLUDE (the synchronizers)
proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE_CHECK) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Whether a net is scan_en, directly or behind buffers and pairs of inverters
proc from_scan_en {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        set inverted [expr {$inverted ^ [string match INV* $master]}]
      }
    }
    set net $next
  }
  return 0
}

# The chained flop behind a scan input pin, or NULL: a scan flop by its SI, or
# a flop with a clear by the scan input of its mux (AO22 NAME_scan_mux into D).
# A spare flop counts by its SI like any scan flop, so a chain through a taken
# spare is traced.
proc chained_flop {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [expr {$pin eq "SI" ? $inst : "NULL"}]
  }
  # Repair may swap A1 and A2, so the scan input is the one that is not scan_en.
  if {$pin ni {A1 A2} || ![regexp {^(.*)_scan_mux$} [$inst getName] -> name] || [from_scan_en [$iterm getNet]]} {
    return NULL
  }
  set flop [[ord::get_db_block] findInst $name]
  if {$flop eq "NULL" || ![string match DFFASRHQN* [[$flop getMaster] getName]]} {
    return NULL
  }
  if {![reaches [[$inst findITerm Y] getNet] [[$flop findITerm D] getNet]]} {
    return NULL
  }
  return $flop
}

# Whether a net drives another, directly or through buffers that placement
# or repair put on it
proc reaches {net target} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq $target} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Chains traced in the netlist: from each scan_in port through SI and QN to a
# scan_out port. A link may pass a buffer tree that repair built on the net.
proc link_ends {net} {
  set ends {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach out [$net getBTerms] {
      if {[$out getIoType] eq "OUTPUT" && [string match {scan_out*} [$out getName]]} {
        lappend ends [list port $out]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set flop [chained_flop $iterm]
      if {$flop ne "NULL"} {
        lappend ends [list flop $flop]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend ends [list macro $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $ends
}

proc trace_chain {bterm} {
  set flops {}
  set net [$bterm getNet]
  while {1} {
    set ends [lsearch -all -inline -not -index 0 [link_ends $net] macro]
    if {[llength $ends] != 1} {
      error "chain from [$bterm getName] has [llength $ends] next links after [llength $flops] flops"
    }
    lassign [lindex $ends 0] kind object
    if {$kind eq "port"} {
      return [list [$object getName] $flops]
    }
    if {[llength $flops] > 100000} {
      error "chain from [$bterm getName] does not end"
    }
    lappend flops [$object getName]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain from [$bterm getName] stops at [$object getName]"
    }
  }
}

if {[catch {
  set level $::env(DESIGN_NAME)
  read_lef $::env(TECH_LEF)
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set taken $::env(SPARES_TAKEN)
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Utilization: cells, taps and macros over the core. Fill and decaps go in
  # after routing and would read as a full core at the final stage.
  set cells 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$cells / $core_area}]
  set core_aspect [expr {double([$core dx]) / [$core dy]}]
  set die_aspect [expr {double([$die dx]) / [$die dy]}]

  # Keep-outs: every standard cell inside the core
  set outside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  check [expr {$outside == 0}] "standard cells inside the core ($outside outside)"

  # Keep-outs: no standard cell within 2 um of a macro
  set halo [ord::microns_to_dbu 2.0]
  set crowding 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        incr crowding
      }
    }
  }
  check [expr {$crowding == 0}] "no standard cell within 2 um of a macro ($crowding)"

  # Routing layers of the flow's settings and of the pins
  set top_layer $::env(MAX_ROUTING_LAYER)
  set highest 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set highest [expr {max($highest, [routing_level [pin_layer $bterm]])}]
  }
  check [expr {$highest <= [routing_level $top_layer]}] "signal pins at or below $top_layer"

  # Scan chains
  set chain_count 0
  set longest 0
  set chained {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "[$bterm getName] is not connected"
    }
    # A port that reaches a tile's scan_in pin feeds that tile's own chain
    set ends [link_ends $net]
    if {[llength $ends] == 1 && [lindex $ends 0 0] eq "macro"} {
      set iterm [lindex $ends 0 1]
      set tile_index -1
      regexp {g_tile\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> tile_index
      regexp {\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> pin_index
      regexp {\[([0-9]+)\]$} [$bterm getName] -> port_index
      check [expr {$port_index == $tile_index * [package_value TILE_SCAN_CHAINS] + $pin_index}] \
        "[$bterm getName] feeds tile $tile_index chain $pin_index"
      continue
    }
    lassign [trace_chain $bterm] output flops
    incr chain_count
    set longest [expr {max($longest, [llength $flops])}]
    foreach flop $flops {
      dict incr chained $flop
    }
    set last [lindex $flops end]
    check [expr {![excluded $last]}] "[$bterm getName] -> $output ends on $last, no synchronizer"
  }

  # Every flop outside SCAN_EXCLUDE and the spare cells is chained: the scan
  # flops and the flops with a clear
  set scan_flops 0
  set clear_flops 0
  set spare_flops 0
  set unchained {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $master]} continue
    if {[string match spare_* $name]} {
      incr spare_flops
      continue
    }
    if {[excluded $name]} continue
    if {[string match SDFH* $master]} {
      incr scan_flops
    } elseif {[string match DFFASRHQN* $master]} {
      incr clear_flops
      set mux [$block findInst ${name}_scan_mux]
      set gate [$block findInst ${name}_scan_clear]
      set selected [expr {$mux ne "NULL" && ([from_scan_en [[$mux findITerm A1] getNet]]
        || [from_scan_en [[$mux findITerm A2] getNet]])}]
      set held [expr {$gate ne "NULL" && [reaches [[$gate findITerm Y] getNet] [[$inst findITerm RESETN] getNet]]
        && ([from_scan_en [[$gate findITerm A] getNet]] || [from_scan_en [[$gate findITerm B] getNet]])}]
      check [expr {$selected && $held}] "$name: scan mux selected and clear held off by scan_en"
    }
    if {![dict exists $chained $name]} {
      lappend unchained $name
    }
  }
  set flop_count [expr {$scan_flops + $clear_flops}]
  check [expr {[llength $unchained] == 0}] \
    "every flop outside SCAN_EXCLUDE chained ([llength $unchained] not: [lrange $unchained 0 4])"
  set chained_spares [lsearch -all -inline -glob [dict keys $chained] spare_*]
  set chained_own [expr {[dict size $chained] - [llength $chained_spares]}]
  check [expr {$chained_own == $flop_count && [llength [lsearch -all -exact [dict values $chained] 1]] == [dict size $chained]}] \
    "each of $scan_flops scan flops and $clear_flops flops with a clear in exactly one chain"

  # Spare flops join a chain only once a fix has taken them
  foreach name $taken {
    set inst [$block findInst $name]
    check [expr {[string match spare_* $name] && $inst ne "NULL"}] "taken spare $name is a spare of the level"
  }
  set unlisted {}
  foreach name $chained_spares {
    if {$name ni $taken} {
      lappend unlisted $name
    }
    set se [[$block findInst $name] findITerm SE]
    check [expr {[$se getNet] ne "NULL" && [from_scan_en [$se getNet]]}] "chained spare $name: SE on scan_en"
  }
  check [expr {[llength $unlisted] == 0}] \
    "no spare flop on a chain unless taken ([llength $chained_spares] of $spare_flops chained, [llength $unlisted] not in SPARES_TAKEN: $unlisted)"
  check [expr {$longest <= 256}] "chains of at most 256 flops (longest $longest)"

  if {$level eq "gce_tile"} {
    check [expr {abs($utilization - 0.58) <= 0.04}] "tile utilization [format %.1f [expr {100 * $utilization}]]% within 58 +- 4%"
    check [expr {abs($core_aspect - 1.2) <= 0.06}] "tile core aspect [format %.2f $core_aspect] within 1.2 +- 0.06"
    check [expr {$top_layer eq "M6"}] "tile routing up to M6 (setting $top_layer)"
    check [expr {$chain_count == [package_value TILE_SCAN_CHAINS]}] "tile chains $chain_count = TILE_SCAN_CHAINS"

    # Pins: signals on the north edge on M5, supplies on M6
    set off_north {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        check [expr {[pin_layer $bterm] eq "M6"}] "supply pin [$bterm getName] on M6"
      } elseif {"north" ni [pin_side $bterm $die] || [pin_layer $bterm] ne "M5"} {
        lappend off_north [$bterm getName]
      }
    }
    check [expr {[llength $off_north] == 0}] "tile signal pins on the north edge, M5 ([llength $off_north] elsewhere: [lrange $off_north 0 4])"

    # Operand feeds centred on the edge: their mean within the middle third
    set positions {}
    foreach bterm [$block getBTerms] {
      if {![regexp {^(feed_charge|feed_coef|feed_tag|feed_stall)} [$bterm getName]]} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$positions] / [llength $positions] / [$die dx]}]
    check [expr {abs($mean - 0.5) <= 1.0 / 6}] "operand feed pins centred on the edge (mean at [format %.2f $mean] of the width)"
  } else {
    check [expr {abs($die_aspect - 2.0) <= 0.2}] "top die aspect [format %.2f $die_aspect] within 2.0 +- 0.2"
    check [expr {$top_layer eq "M7"}] "top routing up to M7 (setting $top_layer)"
    check [expr {$utilization <= 0.75}] "top utilization [format %.1f [expr {100 * $utilization}]]% at most 75%"
    check [expr {$chain_count == [package_value TOP_SCAN_CHAINS]}] "top chains $chain_count = TOP_SCAN_CHAINS"

    # Tiles: two rows of four, pins facing the spine, channels of at most 10 um
    set tiles [lsearch -all -inline -glob [lmap inst $macros { list [[$inst getMaster] getName] $inst }] {gce_tile *}]
    check [expr {[llength $tiles] == 8}] "eight tiles placed ([llength $tiles])"
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set boxes {}
    foreach item $tiles {
      set inst [lindex $item 1]
      set box [$inst getBBox]
      set north [expr {[$box yMin] > $middle}]
      set orient [$inst getOrient]
      check [expr {$north ? $orient eq "MX" : $orient eq "R0"}] "tile [$inst getName] [expr {$north ? "north" : "south"}] row, orientation $orient"
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set widest 0
    foreach a $boxes {
      set gap 1e30
      foreach b $boxes {
        if {$a eq $b} continue
        lassign $a ax0 ax1 ay0 ay1
        lassign $b bx0 bx1 by0 by1
        if {$by0 < $ay1 && $ay0 < $by1 && $bx0 >= $ax1} {
          set gap [expr {min($gap, $bx0 - $ax1)}]
        }
      }
      if {$gap < 1e30} {
        set widest [expr {max($widest, $gap)}]
      }
    }
    check [expr {[um $widest] <= 10.0}] "channels between tiles at most 10 um ([format %.2f [um $widest]])"

    # Memories in mirrored pairs with their pin edges facing
    set memories [lmap item [lsearch -all -inline -glob [lmap inst $macros { list [[$inst getMaster] getName] $inst }] {fakeram*}] { lindex $item 1 }]
    check [expr {[llength $memories] == 11}] "eleven memories placed ([llength $memories])"
    foreach inst $memories {
      set orient [$inst getOrient]
      set box [$inst getBBox]
      set edge [expr {$orient in {R0 MX} ? [$box xMin] : [$box xMax]}]
      set facing 0
      foreach other $memories {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set other_edge [expr {[$other getOrient] in {R0 MX} ? [$other_box xMin] : [$other_box xMax]}]
        if {abs($other_edge - $edge) <= [ord::microns_to_dbu 40] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] && ($orient in {R0 MX}) != ([$other getOrient] in {R0 MX})} {
          set facing 1
        }
      }
      set potential [expr {[$box xMax] < [$die xMin] + [$die dx] / 4}]
      check [expr {$facing || $potential}] "memory [$inst getName] ($orient) pin edge faces a partner or sits at the west end"
    }

    # Pins: streams and AXI4-Lite west, scan south west of the first tile, clk at the south-west corner
    set first_tile [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set sides [pin_side $bterm $die]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[regexp {^(s_axis_|m_axis_|s_axil_|axil_phase)} $name]} {
        if {"west" ni $sides} { check 0 "pin $name on the west edge ($sides)" }
      } elseif {[regexp {^scan_(in|out)} $name]} {
        if {"south" ni $sides || [$box xMax] > $first_tile} { check 0 "pin $name on the south edge west of the first tile" }
      } elseif {$name eq "clk"} {
        set corner [expr {max([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]
        check [expr {[um $corner] <= 10.0}] "clk within 10 um of the south-west corner ([format %.1f [um $corner]])"
      }
    }
  }
} message]} {
  puts "FAIL the check could not run: $message"
  exit 1
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
