# gce_top clock tree: a buffered trunk from the clk pin to the middle of the
# spine, an H-tree to the four tile columns, and the leaf trees of the top's
# own registers under each tap, balanced to the tiles' internal insertion

source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  list [um $x] [um $y]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock cells placed by hand; repair leaves them as they are
set trunk_cells {}
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  return $net
}

# Moves an input pin onto another net
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Macros and sinks
set clock_net [$block findNet clk]
set tiles {}
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "gce_tile"} {
    lappend tiles $inst
  } elseif {[string match fakeram* $master]} {
    lappend memories $inst
  }
}
set macros [concat $tiles $memories]

# Spine geometry from the tiles: their clk pins give the columns, and the
# gap between the two rows gives the spine
set south_top 0
set north_bottom 1e9
set columns {}
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$tile getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  }
  lappend columns [format %.3f [lindex [pin_xy [$tile findITerm clk]] 0]]
}
set columns [lsort -real -unique $columns]
set tiles_left [tcl::mathfunc::min {*}[lmap tile $tiles { um [[$tile getBBox] xMin] }]]
set memory_bottom [tcl::mathfunc::min {*}[lmap memory $memories { um [[$memory getBBox] yMin] }]]
set spine_y [expr {($south_top + $north_bottom) / 2}]
set band_y [expr {($south_top + $memory_bottom) / 2}]
puts "Clock columns $columns, spine at y $spine_y, lower band at y $band_y"

# Nearest x to the one given at which rows are free of macros at height y
proc free_x {x y} {
  set halo 2.6
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12} {
    set try [expr {$x + $step}]
    set clear 1
    foreach macro $::macros {
      set box [$macro getBBox]
      if {$try > [um [$box xMin]] - $halo && $try < [um [$box xMax]] + $halo &&
          $y > [um [$box yMin]] - $halo && $y < [um [$box yMax]] + $halo} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $try
    }
  }
  error "no free place near $x $y"
}

# Memory clock pins come off the tree before it is built; they are hung on
# the register tree afterwards. Each macro's clock comes through its own
# clock gate, so the gate's clock input is what we hang, and the macro pin is
# where the arrival is measured. The gate comes from the RTL at its smallest
# size, which gives the macro's clock pin a 390 ps edge at SS, so it is sized
# up here; repair leaves clock nets alone.
set memory_clocks {}
set memory_hangs {}
set memory_gate ICGx4_ASAP7_75t_L
foreach memory $memories {
  set iterm [$memory findITerm clk]
  set gate [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "memory [$memory getName] has no clock gate of its own"
  }
  $gate swapMaster [$db findMaster $memory_gate]
  set hang [$gate findITerm CLK]
  lappend memory_clocks $iterm
  dict set memory_hangs $iterm $hang
  $hang disconnect
}

# Trunk
# From the corner pin north to the lower spine band, then east along the band
# to the middle of the tile columns, with a buffer at least every 60 um. The
# band runs between the south tiles and the memories, so the trunk's
# buffers find rows all the way.
set trunk_buffer BUFx12f_ASAP7_75t_L
set clock_pin [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
set start_x [expr {[um [$pin_box xMax]] + 2.5}]
set start_y 3.0
set root_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set path [list $start_x $start_y $start_x $band_y $root_x $band_y]
set path_length [expr {($band_y - $start_y) + ($root_x - $start_x)}]
set segments [expr {int(ceil($path_length / 60.0))}]
set net [add_clock_buffer clock_trunk_0 $trunk_buffer $start_x $start_y $clock_net]
for {set i 1} {$i < $segments} {incr i} {
  set along [expr {$i * $path_length / $segments}]
  if {$along <= $band_y - $start_y} {
    set x $start_x
    set y [expr {$start_y + $along}]
  } else {
    set x [expr {$start_x + $along - ($band_y - $start_y)}]
    set y $band_y
  }
  set net [add_clock_buffer clock_trunk_$i $trunk_buffer $x $y $net]
}
set root_net [add_clock_buffer clock_htree_root $trunk_buffer $root_x $band_y $net]

# H-tree
# The two halves branch at the middle of their column pairs; each tap sits at
# the spine's centre line next to its column, halfway between the column's
# two tile clk pins.
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set half_net(0) [add_clock_buffer clock_htree_west $trunk_buffer $west_x $band_y $root_net]
set half_net(1) [add_clock_buffer clock_htree_east $trunk_buffer $east_x $band_y $root_net]
for {set column 0} {$column < 4} {incr column} {
  set x [free_x [lindex $columns $column] $spine_y]
  set tap_net($column) [add_clock_buffer clock_tap_$column $trunk_buffer $x $spine_y $half_net([expr {$column / 2}])]
  set tap_x($column) $x
}

# Tile clk pins on their column's tap
foreach tile $tiles {
  set x [lindex [pin_xy [$tile findITerm clk]] 0]
  set column [lsearch -real $columns [format %.3f $x]]
  move_pin [$tile findITerm clk] $tap_net($column)
}

# Clock gates beside their registers
# The tree builder puts a gate's root buffer at the centre of the gate's
# registers, and the gate drives it at its smallest size. Placement leaves a
# gate by its enable logic: the bank read's gates for tiles 1 to 7 stood
# together near column 1, up to 60 um from their registers, across the
# spine's south band, whose horizontal tracks are the die's tightest. So
# each gate is moved to the centre of its registers before the groups are
# drawn, and joins the tap nearest to them. Left on one tap, those seven
# gates gave tap 1 a 280 um net with an 84 ps edge, and tiles 2 and 3 came
# 40 ps after the other columns.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && ([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
      lassign [pin_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock gate [$inst getName] drives no register"
  }
  set y [expr {$sum_y / $count}]
  set x [free_x [expr {$sum_x / $count}] $y]
  lassign [inst_xy $inst] old_x old_y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "Clock gate %s moved %.1f um to the centre of its %d registers" [$inst getName] \
    [expr {abs($x - $old_x) + abs($y - $old_y)}] $count]
}

# Leaf groups
# Registers east of the interface area join the column whose tap is nearest;
# each group gets a root buffer beside its tap. The interface area at the
# west end is fed from the H-tree's root, a stage ahead of the taps: its tree
# of some 2,500 registers is about 25 ps deeper than a column group's, and fed
# from the west half it landed that much after the tiles' flops, which cost
# setup and hold on the stream inputs. From the root it comes early, and the
# balance delays it to the target like the other groups.
set group_of_sink {}
set groups {west 0 1 2 3}
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] in $trunk_cells} {
    continue
  }
  lassign [pin_xy $iterm] x y
  if {$x < $tiles_left} {
    set group west
  } else {
    set group 0
    for {set column 1} {$column < 4} {incr column} {
      if {abs($x - $tap_x($column)) < abs($x - $tap_x($group))} {
        set group $column
      }
    }
  }
  dict lappend sinks $group $iterm
}

set leaf_buffer BUFx12f_ASAP7_75t_L
for {set column 0} {$column < 4} {incr column} {
  set group_input($column) $tap_net($column)
  set leaf_net($column) [add_clock_buffer clock_leaf_$column $leaf_buffer $tap_x($column) [expr {$spine_y + 1.5}] $tap_net($column)]
}
set west_sinks [dict get $sinks west]
set sum_x 0
set sum_y 0
foreach iterm $west_sinks {
  lassign [pin_xy $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set west_root_x [expr {$sum_x / [llength $west_sinks]}]
set west_root_y [expr {$sum_y / [llength $west_sinks]}]
set west_root_x [free_x $west_root_x $west_root_y]
set net [add_clock_buffer clock_west_0 $trunk_buffer [expr {$tiles_left - 3}] $band_y $root_net]
set group_input(west) $net
set leaf_net(west) [add_clock_buffer clock_leaf_west $leaf_buffer $west_root_x $west_root_y $net]

# Clock gates take their group's input, ahead of the group's root buffer,
# because their own delay and tree come on top of it
set gates {}
dict for {group members} $sinks {
  foreach iterm $members {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      move_pin $iterm $group_input($group)
      dict set gates [$iterm getInst] $group
    } else {
      move_pin $iterm $leaf_net($group)
    }
  }
}
puts "Leaf sinks: [join [lmap group $groups { format "%s %d" $group [llength [dict get $sinks $group]] }] {, }]"

# Hand-placed cells legal and kept
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Leaf trees
# The tree builder gets the leaf nets and the nets behind the clock gates,
# so the trunk and the H-tree stay as placed.
set gated_nets [lmap inst [dict keys $gates] { [$inst findITerm GCLK] getNet }]
set tree_nets [concat [lmap group $groups { set leaf_net($group) }] $gated_nets]
estimate_parasitics -placement
# The leaf trees take the default wire rule. With the builder's double
# spacing, leaf nets that cross the spine's south band were taken round it
# (a 25 um gate net routed at 110 um), and global routing's overflow over
# the adjusted capacity doubled. The trunk and the H-tree, placed above,
# take the default rule too. Sign-off's electrical check and the own
# clock-slew check judge the edges that result.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 20 -apply_ndr none
detailed_placement

# Balance
# Each group's registers must land with the tiles' registers: the arrival at
# the tile clk pins plus the tile's own insertion, as measured on its routed
# database at SS (mean 126 ps; 74 ps at FF, which follows). A group that comes
# early gets delay buffers ahead of its root buffer or clock gate.
set tile_insertion 126.0
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 24.0

# Register clock pins below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$iterm isOutputSignal]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [string match BUF* [$master getName]]} {
      lappend found {*}[clock_sinks [$output getNet]]
    } elseif {[$inst findITerm GCLK] eq "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\((clk|clk_axil) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clock arrival at [[$iterm getInst] getName]"
}

proc mean_arrival {iterms corner} {
  set sum 0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm $corner]}]
  }
  expr {$sum / [llength $iterms]}
}

# A chain of delay buffers in front of an input pin
proc insert_delay {iterm count name} {
  lassign [pin_xy $iterm] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [add_clock_buffer ${name}_$i $::delay_buffer [expr {$x + 0.5}] $y [$iterm getNet]]
    move_pin $iterm $net
  }
}

# Groups: each leaf root buffer and each clock gate, with the pin that a
# delay goes in front of
set balance {}
foreach group $groups {
  set root [$leaf_net($group) getFirstOutput]
  dict set balance clock_leaf_$group [list [[$root getInst] findITerm A] $leaf_net($group)]
}
dict for {gate group} $gates {
  dict set balance [$gate getName] [list [$gate findITerm CLK] [[$gate findITerm GCLK] getNet]]
}
set tile_clocks [lmap tile $tiles { $tile findITerm clk }]

# Memory clocks
# Each memory hangs on the nearest column tap (or, at the west end, a buffer on
# the west group's input) through a buffer of its own beside its clock gate. The taps
# are placed by hand and take no balance delay, and they come early enough
# that delay buffers can then bring every macro to 45 ps before the
# registers. So the macros' hold at their inputs (50 ps, 55 with the typical
# view's derate) needs few buffers and the read path gains the same time. The
# lead is 45 ps rather than 60, because the skew window of 100 ps counts the
# memories too and the west interface group lands some 25 ps after the tiles'
# flops. The memories hang before the balance, so that it sees their load on
# the taps.
set memory_lead 45.0
set memory_buffer BUFx6f_ASAP7_75t_L
set memory_buffers {}
# The two potential memories sit some 30 um from the west group's input. A
# buffer of their own beside that group's input driver keeps the group's input
# net short, so the group does not come late, and drives their wire hard
# enough that the edge at their buffers stays under 60 ps.
lassign [pin_xy [$group_input(west) getFirstOutput]] west_x west_y
set memory_west_net [add_clock_buffer clock_memory_west $trunk_buffer [expr {$west_x + 1.0}] $west_y $group_input(west)]
set hang_nets [concat [lmap column {0 1 2 3} { set tap_net($column) }] [list $memory_west_net]]
foreach iterm $memory_clocks {
  set hang [dict get $memory_hangs $iterm]
  lassign [pin_xy $hang] x y
  set best ""
  set best_distance 1e9
  foreach net $hang_nets {
    lassign [pin_xy [$net getFirstOutput]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name clock_memory_[regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName] _]
  set net [add_clock_buffer $name $memory_buffer $x [expr {$y + 1.0}] $best]
  $hang connect $net
  dict set memory_buffers $iterm [[$net getFirstOutput] getInst]
}

# Balance rounds, with the memory buffers in place
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set target [expr {[mean_arrival $tile_clocks ss] + $tile_insertion}]
  set inserted 0
  dict for {name item} $balance {
    lassign $item input net
    set early [expr {$target - [mean_arrival [clock_sinks $net] ss]}]
    set count [expr {int($early / $delay_step + 0.25)}]
    if {$count > 0} {
      insert_delay $input $count clock_delay_${round}_[regsub -all {[^A-Za-z0-9]} $name _]
      incr inserted $count
    }
  }
  puts "Balance round $round: target [format %.1f $target] ps, $inserted delay buffers"
  detailed_placement
  if {!$inserted} {
    break
  }
}

# After the balance the memories are settled again, since a group's delay
# buffers also delay a memory that hangs below them. A memory that comes late
# moves up the tree a level, and one that comes early by a delay step or more
# gets delay buffers ahead of its own buffer, so that every memory lands
# within the engine's skew window as well.
for {set round 0} {$round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set target [expr {[mean_arrival $tile_clocks ss] + $tile_insertion - $memory_lead}]
  set changed 0
  dict for {iterm buffer} $memory_buffers {
    set early [expr {$target - [clock_arrival $iterm ss]}]
    set input [$buffer findITerm A]
    set count [expr {int($early / $delay_step + 0.25)}]
    puts [format "Memory clock %s: %.1f ps before its target of %.1f ps" [[$iterm getInst] getName] $early $target]
    if {$early < -12} {
      set upper [[[[$input getNet] getFirstOutput] getInst] findITerm A]
      if {$upper ne "NULL" && [$upper getNet] ne $clock_net} {
        move_pin $input [$upper getNet]
        incr changed
      }
    } elseif {$count > 0} {
      insert_delay $input $count clock_delay_${round}_[$buffer getName]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_cells { get_cells [$inst getName] }]
set leaf_net_names [lmap group $groups { $leaf_net($group) getName }]
set trunk_nets [lmap inst $trunk_cells { [[$inst findITerm Y] getNet] getName }]
set_dont_touch [get_nets [lmap name $trunk_nets { expr {$name in $leaf_net_names ? [continue] : $name} }]]

# Arrival by group after balancing
estimate_parasitics -placement
set file [open $reports/cts_groups.txt w]
foreach corner {ss ff} {
  puts $file [format "%s tile clk pins %.1f ps" $corner [mean_arrival $tile_clocks $corner]]
  dict for {name item} $balance {
    set pins [clock_sinks [lindex $item 1]]
    set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
    puts $file [format "%s %-48s %5d registers, mean %.1f, %.1f to %.1f ps" $corner $name [llength $pins] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  foreach iterm $memory_clocks {
    puts $file [format "%s %-48s memory clk %.1f ps" $corner [[$iterm getInst] getName] [clock_arrival $iterm $corner]]
  }
}
close $file

# Constraints again, now that the tree is built: the port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage cts_tree

# Repair at both corners
# Hold keeps 10 ps in hand, as in the tile.
repair_design
repair_timing -setup
repair_hold -hold_margin 10

# Port buffers
# Setup repair at placement can take an input port's buffer away; every
# input that switches meets a buffer of its own again, kept from repair.
set port_buffers {}
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]} [get_name $port] _]
  lappend port_buffers [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_name $net] \
    -buffer_name port_buffer_$name -net_name port_net_$name]
}
puts "[llength $port_buffers] input ports given their buffer back"
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_checkpoint_files cts
