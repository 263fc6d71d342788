# Spare cells for metal-only fixes, in clusters spread by area over the rows

set db [ord::get_db]
set block [ord::get_db_block]
set vt $::env(SPARE_VT)

proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::vt]
  if {$master eq "NULL"} {
    error "no spare cell ${cell}_ASAP7_75t_$::vt"
  }
  return $master
}

# Cluster contents, in one row west to east behind its tie cell
set tie_master [spare_master $::env(SPARE_TIE)]
set mix {}
set cluster_width [$tie_master getWidth]
foreach {kind cell} $::env(SPARE_MIX) {
  set master [spare_master $cell]
  lappend mix $kind $master
  set cluster_width [expr {$cluster_width + [$master getWidth]}]
}

# Regions
# At the top, the west interface area lies west of the first tile column and
# the spine between the tile rows. The tile has its core alone.
set core [$block getCoreArea]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gce_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
if {[llength $tile_boxes]} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set tiles_west [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box xMin }]]
  set south_top [tcl::mathfunc::max {*}[lmap box $tile_boxes { expr {[$box yMax] < $middle ? [$box yMax] : 0} }]]
  set north_bottom [tcl::mathfunc::min {*}[lmap box $tile_boxes { expr {[$box yMin] > $middle ? [$box yMin] : 1e12} }]]
}

proc region_of {x y} {
  if {![llength $::tile_boxes]} {
    return core
  } elseif {$x < $::tiles_west} {
    return west
  } elseif {$y > $::south_top && $y < $::north_bottom} {
    return spine
  }
  return channel
}

# Row spans held by fixed cells (taps and end caps)
set held [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend held [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free spans of a row between two x values
proc free_spans {row x0 x1} {
  set box [$row getBBox]
  set x0 [expr {max($x0, [$box xMin])}]
  set x1 [expr {min($x1, [$box xMax])}]
  set spans {}
  set start $x0
  set taken [expr {[dict exists $::held [$box yMin]] ? [dict get $::held [$box yMin]] : {}}]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$right <= $start || $left >= $x1} {
      continue
    }
    if {$left > $start} {
      lappend spans [list $start $left]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x1} {
    lappend spans [list $start $x1]
  }
  return $spans
}

# Grid
# The core is cut into cells of about one pitch. A cell with less than a
# tenth of its area in rows gets no cluster, so that a sliver of rows along a
# macro does not take one. Each cluster goes to the free row span nearest the
# middle of the rows in its cell.
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]
set rows [$block getRows]

set clusters {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {round([$core xMin] + $column * $step_x)}]
    set x1 [expr {round([$core xMin] + ($column + 1) * $step_x)}]
    set y0 [expr {round([$core yMin] + $line * $step_y)}]
    set y1 [expr {round([$core yMin] + ($line + 1) * $step_y)}]

    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    set inside {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMin] >= $y1} {
        continue
      }
      set left [expr {max($x0, [$box xMin])}]
      set right [expr {min($x1, [$box xMax])}]
      if {$right <= $left} {
        continue
      }
      set part [expr {double($right - $left) * [$box dy]}]
      set area [expr {$area + $part}]
      set sum_x [expr {$sum_x + $part * ($left + $right) / 2}]
      set sum_y [expr {$sum_y + $part * ([$box yMin] + [$box yMax]) / 2}]
      lappend inside $row
    }
    if {$area < 0.1 * ($x1 - $x0) * ($y1 - $y0)} {
      continue
    }
    set middle_x [expr {$sum_x / $area}]
    set middle_y [expr {$sum_y / $area}]

    set best {}
    set best_distance 1e18
    foreach row $inside {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      foreach span [free_spans $row $x0 $x1] {
        lassign $span left right
        set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
        if {$right - $left < $cluster_width} {
          continue
        }
        set x [expr {round($middle_x - $cluster_width / 2.0)}]
        set x [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
        set x [expr {min(max($x, $left), $left + ($right - $left - $cluster_width) / $site * $site)}]
        set distance [expr {abs($x + $cluster_width / 2.0 - $middle_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $middle_y)}]
        if {$distance < $best_distance} {
          set best [list $row $x]
          set best_distance $distance
        }
      }
    }
    if {![llength $best]} {
      puts "Spares: no free span of [ord::dbu_to_microns $cluster_width] um in grid cell $column,$line"
      continue
    }
    lappend clusters $best
    lassign $best row x
    dict lappend held [[$row getBBox] yMin] [list $x [expr {$x + $cluster_width}]]
  }
}

# Cells
# Every input but a flop's clock is tied low and every output stays open. A
# flop's clock pin is on the clock net, so that the tree builder gives it a
# leaf like any register. The gates and ties are dont_touch, the flops are
# not, because a dont_touch sink stops the tree builder.
set clock_net [[$block findBTerm clk] getNet]
set counts [dict create]
set gates {}
set tie_nets {}
set placed [open $::env(REPORTS_DIR)/spares_placed.txt w]
puts $placed [format "%-18s %-6s %-22s %7s %-7s %9s %9s" name kind master cluster region x_um y_um]

proc place_spare {name master row x} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

set index 0
foreach cluster $clusters {
  lassign $cluster row x
  set y [[$row getBBox] yMin]
  set region [region_of [expr {$x + $cluster_width / 2}] [expr {$y + [[$row getBBox] dy] / 2}]]

  set tie [place_spare spare_tie_$index $tie_master $row $x]
  set net [odb::dbNet_create $block spare_tie_${index}_low]
  [$tie findITerm L] connect $net
  lappend gates spare_tie_$index
  lappend tie_nets [$net getName]
  puts $placed [format "%-18s %-6s %-22s %7d %-7s %9.3f %9.3f" spare_tie_$index tie [$tie_master getName] \
    $index $region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set x [expr {$x + [$tie_master getWidth]}]

  foreach {kind master} $mix {
    set name spare_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict incr counts $kind
    set inst [place_spare $name $master $row $x]
    set clocked 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
        set clocked 1
      } else {
        $iterm connect $net
      }
    }
    if {!$clocked} {
      lappend gates $name
    }
    puts $placed [format "%-18s %-6s %-22s %7d %-7s %9.3f %9.3f" $name $kind [$master getName] \
      $index $region [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set x [expr {$x + [$master getWidth]}]
  }
  incr index
}
close $placed

set_dont_touch [get_cells $gates]
set_dont_touch [get_nets $tie_nets]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts "Spares: $index clusters of [ord::dbu_to_microns $cluster_width] um,\
  [join [lmap {kind count} $counts { format "%d %s" $count $kind }] {, }]"
