# Metal-only ECO on the routed top: the change in ECO_CHANGE_TCL joins spare
# cells to the logic by new wiring alone, then only the nets it touched are
# routed again. No cell is added, removed, resized or moved, and fill stays.

source flow/setup.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The base layers as they stand: every cell, fill and taps included
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "ECO: [dict size $start_cells] cells in the start"

global_route -start_incremental

# Nets whose wires must go: every net that gains or loses a pin
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# Spares
# A spare is free while each input sits on its cluster's tie net and its
# output drives nothing. Taken ones are chosen by kind and by distance to the
# place that the change gives.
set spares_taken {}
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || ![string match spare_tie_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc take_spare {kind place} {
  set best NULL
  set best_gap 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${kind}_\\d+\$" $name] || $name in $::spares_taken || ![spare_is_free $inst]} {
      continue
    }
    set gap [distance $place [center $inst]]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind left"
  }
  # Spares stand dont_touch so that repair leaves them alone
  $best setDoNotTouch 0
  lappend ::spares_taken [$best getName]
  puts [format "ECO: %s taken for %s, %.1f um from its place" [$best getName] $kind [expr {$best_gap / 1000.0}]]
  return $best
}

# Pin changes. A spare's input is cut from its tie net before it is wired.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc find_cell {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Repeaters: the single-input cells that pass a net on
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# The nets of a repeater tree below net, each with its inversion count
proc repeater_tree {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current inversions
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
        continue
      }
      set next [pin_net $inst Y]
      set parity [expr {($inversions + [is_inverter $inst]) % 2}]
      lappend found [list $next $parity]
      lappend queue [list $next $parity]
    }
  }
  return $found
}

# Registers that a pin's fan-out reaches through logic
proc reached_registers {iterm} {
  set registers {}
  set seen {}
  set queue [list [$iterm getInst]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out getNet] getITerms] {
        set next [$load getInst]
        if {[$load isOutputSignal] || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
          dict set registers [$next getName] 1
        } else {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $registers]
}

# The nearest net of a tree to a place, by the pins on each net
proc nearest_net {nets place} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set gap [distance $place [center [$iterm getInst]]]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
  }
  return [lindex $best 1]
}

# Scan: a taken flop joins the chain of the nearest chained scan flop with
# room, just ahead of it, on that flop's scan enable. Its clock pin is on the
# tree already.
set chains {}
set chain_ports {}
set file [open $::env(SCAN_CHAINS_IN)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) -> (\S+) flops (\d+)$} $line -> chain input output count]} {
    dict set chain_ports $chain [list $input $output]
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    dict lappend chains $chain $flop
  } else {
    error "chain report line not understood: $line"
  }
}
close $file

proc join_chain {flop} {
  set block [ord::get_db_block]
  set nearest ""
  set best 0
  dict for {chain members} $::chains {
    if {[llength $members] >= $::env(SCAN_MAX_LENGTH)} {
      continue
    }
    foreach member $members {
      set other [$block findInst $member]
      if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} {
        continue
      }
      set gap [distance [center $flop] [center $other]]
      if {$nearest eq "" || $gap < $best} {
        set nearest [list $chain $member]
        set best $gap
      }
    }
  }
  if {$nearest eq ""} {
    error "no chain has room for [$flop getName]"
  }
  lassign $nearest chain member
  set next [$block findInst $member]
  join_pin $flop SI [pin_net $next SI]
  join_pin $flop SE [pin_net $next SE]
  join_pin $next SI [pin_net $flop QN]
  set members [dict get $::chains $chain]
  dict set ::chains $chain [linsert $members [lsearch -exact $members $member] [$flop getName]]
  puts "ECO: [$flop getName] joins chain $chain ahead of $member"
}

# The change
source $::env(ECO_CHANGE_TCL)

# Taken spares against the list that the level declares
if {[lsort $spares_taken] ne [lsort $::env(SPARES_TAKEN)]} {
  error "spares taken ([lsort $spares_taken]) differ from SPARES_TAKEN ([lsort $::env(SPARES_TAKEN)])"
}
set file [open $reports/spares_taken.txt w]
puts $file [join [lsort $spares_taken] \n]
close $file

set file [open $reports/scan_chains.txt w]
dict for {chain members} $chains {
  lassign [dict get $chain_ports $chain] input output
  puts $file "chain $chain $input -> $output flops [llength $members]"
  foreach member $members {
    puts $file "  $member"
  }
}
close $file

# Base layers: the same cells, masters, places and orientations
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "ECO: $name is new"
    incr changed
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "ECO: $name was changed"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "$changed cells added or changed, [llength [$block getInsts]] against [dict size $start_cells] in the start"
}

# Only the touched nets lose their wires
set count 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr count
}
set file [open $reports/eco_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "ECO: $count nets to route again"
set file [open $reports/eco_summary.txt w]
puts $file "cells kept [dict size $start_cells]"
puts $file "cells added 0"
puts $file "cells removed 0"
puts $file "spares taken [llength $spares_taken]"
puts $file "nets routed again $count"
close $file
set file [open $reports/eco_removed.txt w]
close $file

global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

check_placement -verbose
check_supply_pins

write_checkpoint_files metal_eco

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
check_constraints
report_stage metal_eco
