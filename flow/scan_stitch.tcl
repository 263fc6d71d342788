# Scan chains stitched by location

source flow/setup.tcl

set block [ord::get_db_block]

proc port_index {bterm} {
  regexp {\[([0-9]+)\]$} [$bterm getName] -> index
  return $index
}

proc net_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Chain ports
# A scan_in port whose net reaches no cell, and a scan_out port driven by a tie
# cell, belong to this level's own chains; the others are wired in the RTL
# (the top's ports of the tile chains).
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*} $name]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chain_inputs [list [port_index $bterm] $bterm]
    }
  } elseif {[string match {scan_out\[*} $name]} {
    set driven 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      lappend chain_outputs [list [port_index $bterm] $bterm]
    }
  }
}
set chain_inputs [lmap item [lsort -integer -index 0 $chain_inputs] { lindex $item 1 }]
set chain_outputs [lmap item [lsort -integer -index 0 $chain_outputs] { lindex $item 1 }]
set chains [llength $chain_inputs]
if {$chains == 0 || $chains != [llength $chain_outputs]} {
  error "scan ports: $chains free inputs, [llength $chain_outputs] free outputs"
}

# Scan input of a chained flop: SI of a scan flop, or A2 of the scan mux that
# the scan swap put ahead of a flop with a clear
proc scan_input {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [$inst findITerm SI]
  }
  set mux [[ord::get_db_block] findInst "[$inst getName]_scan_mux"]
  if {$mux ne "NULL" && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
    return [$mux findITerm A2]
  }
  return NULL
}

# Flops in a serpentine along bands of the core
# Spare cells are left out, so they never enter a chain.
set band [expr {[ord::microns_to_dbu 10.0]}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [scan_input $inst] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $item 2 }]
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $::env(SCAN_MAX_LENGTH)} {
  error "$count scan flops in $chains chains need $length flops a chain"
}

# Stitch
# The first count % chains chains take one flop more, so lengths differ by one
# at most. SDFH has only QN, and the flops with a clear give QN too behind a
# mux that keeps the polarity, so each link inverts; shift patterns account for it.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set base [expr {$count / $chains}]
set longer [expr {$count % $chains}]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$base + ($chain < $longer)}]
  set members [lrange $flops $first [expr {$first + $size - 1}]]
  incr first $size
  set input [lindex $chain_inputs $chain]
  set output [lindex $chain_outputs $chain]
  set net [net_of $input]
  foreach flop $members {
    [scan_input $flop] connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $qn connect $net
    }
  }

  # The scan_out tie cell goes, and the port takes the last QN
  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net

  puts $report "chain $chain [$input getName] -> [$output getName] flops [llength $members]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
}
close $report
puts "Scan stitch: $count flops in $chains chains of $base to [expr {$base + ($longer > 0)}]"

check_constraints

write_checkpoint_files scan_stitch
