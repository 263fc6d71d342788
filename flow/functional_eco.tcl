# Functional ECO on the routed top: the patch's cells in free sites beside
# the logic they join, every cell of the start locked, then an incremental
# route and fill

source flow/setup.tcl
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Start cells, fill aside
set start_cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  }
  dict set start_cells [$inst getName] [list $name [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set fill_count [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
remove_fillers
puts "ECO: [dict size $start_cells] cells kept, $fill_count fill cells removed"

global_route -start_incremental

# Nets whose wires must go: every net that a pin joins or leaves
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# Patch: nets, gates and flops
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}
set new_cells {}
foreach item $eco_cells {
  lassign $item name cell
  lappend new_cells [odb::dbInst_create $block [master $cell] $name]
}
foreach item $eco_flops {
  lassign $item name cell reference
  set flop [odb::dbInst_create $block [master $cell] $name]
  lappend new_cells $flop
  dict set flop_reference $name $reference
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
    }
    base {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch names cell $name, which the database lacks"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "patch reference $reference has no net"
  }
  return $net
}

foreach item $eco_connections {
  lassign $item name pin reference
  set net [reference_net $reference]
  [[$block findInst $name] findITerm $pin] connect $net
  touch $net
}

# Changed registers take their new next state; the old one's cone may die
set orphans {}
foreach item $eco_rewired {
  lassign $item name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  touch $old
  touch [$iterm getNet]
  lappend orphans [$old getName]
}

# First places: each new cell at the mean of the pins it joins, the new
# ones' places found by a few rounds of averaging
set placed {}
foreach inst $new_cells {
  dict set placed [$inst getName] {}
}
proc pin_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    # Wide nets pull nowhere in particular
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $::placed [$cell getName]]} {
        set place [dict get $::placed [$cell getName]]
        if {$place ne ""} {
          lappend places $place
        }
      } else {
        lappend places [center $cell]
      }
    }
  }
  return $places
}
proc relax {cells} {
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $cells {
      set places [pin_places $inst]
      if {[llength $places]} {
        set x 0
        set y 0
        foreach place $places {
          incr x [lindex $place 0]
          incr y [lindex $place 1]
        }
        dict set ::placed [$inst getName] [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
      }
    }
  }
  set unplaced {}
  foreach inst $cells {
    if {[dict get $::placed [$inst getName]] eq ""} {
      lappend unplaced [$inst getName]
    }
  }
  if {[llength $unplaced]} {
    error "no place found for [llength $unplaced] new cells: [lrange $unplaced 0 4]"
  }
  foreach inst $cells {
    lassign [dict get $::placed [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
relax $new_cells

# A load on a buffered net takes the buffer tree's net that already passes
# nearest, by its driver or its loads of the start, so that the patch adds no
# long wire where the tree has one
proc net_gap {net place} {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $::placed [$inst getName]]} {
      continue
    }
    set gap [distance $place [center $inst]]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}
set switched 0
foreach item [concat $eco_connections $eco_rewired] {
  lassign $item name pin reference
  if {[lindex $reference 0] ne "base" || [llength $reference] <= 3} {
    continue
  }
  set inst [$block findInst $name]
  set place [center $inst]
  set best ""
  foreach {driver output} [lrange $reference 1 end] {
    # Buffers of the old cones may be gone
    if {[$block findInst $driver] eq "NULL"} {
      continue
    }
    set net [[[$block findInst $driver] findITerm $output] getNet]
    set gap [net_gap $net $place]
    if {$gap ne "" && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap $net]
    }
  }
  set net [lindex $best 1]
  set iterm [$inst findITerm $pin]
  if {$net ne [$iterm getNet]} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    incr switched
  }
}
puts "ECO: $switched loads moved to a nearer net of their buffer tree"
relax $new_cells

# Dead gates: a combinational cell whose outputs reach nothing goes, and
# its inputs are looked at again. This comes after the loads have picked
# their nets, so that buffers of the old cones that now feed the patch stay.
set removed {}
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set cell [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|TIE|fakeram|gce_tile)} $cell]} {
    continue
  }
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_used 1
    }
  }
  if {$outputs_used} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
      lappend orphans [$input getName]
      touch $input
    }
  }
  lappend removed [list [$driver getName] $cell]
  dict unset start_cells [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
set file [open $reports/eco_removed.txt w]
foreach item [lsort -index 0 $removed] {
  puts $file [join $item " "]
}
close $file
puts "ECO: [llength $removed] dead cells removed (eco_removed.txt)"

# Clock and scan enable of each new flop from the nearest flop on the same
# clock net's tree: the root and the inversions on the way
proc clock_root {net} {
  set inversions 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inversions]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      return [list [$net getName] $inversions]
    }
    if {[string match *INV* $cell]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set flops_by_root {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $placed [$inst getName]]} {
    dict lappend flops_by_root [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {name reference} $flop_reference {
  set flop [$block findInst $name]
  set root [clock_root [[[$block findInst $reference] findITerm CLK] getNet]]
  set nearest NULL
  set best 0
  foreach other [dict get $flops_by_root $root] {
    set gap [distance [center $flop] [center $other]]
    if {$nearest eq "NULL" || $gap < $best} {
      set nearest $other
      set best $gap
    }
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  puts "ECO: $name on the clock and scan enable nets of [$nearest getName]"
}

# Scan: each new flop goes into the chain of the nearest chained scan flop
# with room, just ahead of it. A flop with a clear is never that flop, because
# its scan input is on its mux.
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
foreach name [lsort [dict keys $flop_reference]] {
  set flop [$block findInst $name]
  set nearest ""
  set best 0
  dict for {chain members} $chains {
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
    error "no chain has room for $name"
  }
  lassign $nearest chain member
  set next [$block findInst $member]
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $link
  touch [[$flop findITerm QN] getNet]
  set members [dict get $chains $chain]
  set at [lsearch -exact $members $member]
  dict set chains $chain [linsert $members $at $name]
}
set file [open $reports/scan_chains.txt w]
dict for {chain members} $chains {
  lassign [dict get $chain_ports $chain] input output
  puts $file "chain $chain $input -> $output flops [llength $members]"
  foreach member $members {
    puts $file "  $member"
  }
}
close $file

# Legal places for the new cells only
proc set_start_status {status} {
  foreach name [dict keys $::start_cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {[lindex [dict get $::start_cells $name] 3] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
set_start_status LOCKED
detailed_placement
check_placement -verbose

# Timing of the new logic on estimated wires. The start's cells are not
# touched, nor are its nets unless a new cell loads them: a start net that
# now runs to the patch may need a buffer for its new, far loads.
set patch_loads {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # The clock tree and the scan enable stay as they are
    if {[[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    if {$net ne "NULL" && ![$iterm isOutputSignal] && ![$net isSpecial]} {
      dict set patch_loads [$net getName] 1
    }
  }
}
foreach name [dict keys $start_cells] {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isSpecial] && ![dict exists $patch_loads [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "ECO: [dict size $patch_loads] nets load new cells and may be repaired"
estimate_parasitics -placement
report_stage eco_patch_placed
repair_design
repair_timing -setup
repair_hold -hold_margin 10
detailed_placement
check_placement -verbose
set_start_status PLACED
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Start cells must stand where they stood
set moved 0
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne [lindex $state 0] || [$inst getLocation] ne [lindex $state 1]} {
    incr moved
  }
}
if {$moved} {
  error "$moved start cells were moved or resized"
}

# Every net of a new or repaired cell is routed again
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set count 0
foreach name [dict keys $touched] {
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
set added [expr {[llength [$block getInsts]] - [dict size $start_cells]}]
puts "ECO: $added cells added, [llength $removed] removed, $count nets to route again"
set file [open $reports/eco_summary.txt w]
puts $file "cells kept [dict size $start_cells]"
puts $file "cells added $added"
puts $file "cells removed [llength $removed]"
puts $file "nets routed again $count"
close $file

global_route -end_incremental
detailed_route -output_drc $reports/functional_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Fill and supply
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
check_placement -verbose
check_constraints

write_checkpoint_files functional_eco

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_stage functional_eco
