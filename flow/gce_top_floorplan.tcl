# gce_top floorplan: eight tiles in two rows of four either side of a
# horizontal spine, the memories clustered in the spine, the interfaces at the
# west end
#
# Tile t sits in column t/2 (west to east), even tiles in the south row (R0,
# pins facing north) and odd tiles in the north row (MX, pins facing south).
# The drain reads the tiles in order and its result mux runs column by column
# along the spine to the potential unit at the west end, so the tile numbers
# rise from west to east and each column pair shares one clock tap.

source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# A macro by its hierarchical name as written in the RTL (g_tile[0].u_tile)
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros named $name"
  }
  return [lindex $found 0]
}

# Macros by name
for {set t 0} {$t < 8} {incr t} {
  set tile($t) [find_macro "g_tile\[$t\].u_tile"]
  set bank($t) [find_macro "u_charge_bank.g_bank\[$t\].u_sram.u_macro"]
}
set potential(0) [find_macro "u_potential.g_memory\[0\].u_memory.u_macro"]
set potential(1) [find_macro "u_potential.g_memory\[1\].u_memory.u_macro"]
set kernel [find_macro "u_sequencer.u_kernel.u_macro"]

lassign [size_of $tile(0)] tile_width tile_height
lassign [size_of $bank(0)] memory_width memory_height
lassign [size_of $kernel] kernel_width kernel_height

# Sizes
# The die is release 2.0's, 324 x 162 um, which the chip's floorplan holds
# for both speed grades, so the tiles and memories are fitted into it.
# Channels between tiles stay well under the 10 um limit. A memory pair's
# channel holds the read registers, the rotator and the hold buffers of both
# memories' pins; the spine keeps a band of rows above and below the
# memories, of what the tiles leave.
set row 0.27
set site 0.054
set margin [expr {8 * $row}]
set die_width 324.0
set die_height 162.0
set core_height [expr {$die_height - 2 * $margin}]
set tile_channel [expr {100 * $site}]
set pair_channel [expr {370 * $site}]
set spine_band [expr {floor(($core_height - 2 * $tile_height - $memory_height) / 2 / $row + 1e-6) * $row}]
if {$spine_band < 20 * $row} {
  error "tiles of [format %.2f $tile_height] um leave a spine band of [format %.2f $spine_band] um, under 20 rows"
}
# Tiles stand at one pitch, a whole number of 0.432 um steps (a common step of
# the sites and the M5 tracks, onto which the macro placer also moves a
# tile), with the east column flush with the core's east edge
set tile_step 0.432
set tile_pitch [expr {ceil(($tile_width + $tile_channel) / $tile_step - 1e-6) * $tile_step}]
set tiles_width [expr {3 * $tile_pitch + $tile_width}]
set east_x [expr {floor(($die_width - $margin - $tile_width) / $tile_step + 1e-6) * $tile_step}]
set tiles_left [expr {$east_x - 3 * $tile_pitch}]
set west_width [expr {$tiles_left - $margin}]
if {$west_width < 2 * $memory_width + $pair_channel + 4.0} {
  error "tiles of [format %.2f $tile_width] um leave a west area of [format %.1f $west_width] um, too narrow for the potential memories"
}
puts "Top die [format %.2f $die_width] x [format %.2f $die_height] um, west area [format %.1f $west_width] um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

proc on_grid {value step} {
  expr {round($value / $step) * $step}
}

# Tiles: flush with the east edge of the core
set core_left $margin
set core_bottom $margin
set core_top [expr {$die_height - $margin}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$tiles_left + $column * $tile_pitch}]
  place_macro -macro_name [$tile([expr {2 * $column}]) getName] -location [list $x $core_bottom] -orientation R0
  place_macro -macro_name [$tile([expr {2 * $column + 1}]) getName] \
    -location [list $x [expr {$core_top - $tile_height}]] -orientation MX
}

# Memory cluster in the middle of the spine
# Mirrored pairs face their pin edges (M4, the left edge in R0) across a
# shared channel: the west memory of a pair is MY, the east one R0. Even banks
# take the west side of the cluster and odd banks the east side, so the
# rotator sends at most 128 link wires across the middle for any rotation.
# The kernel memory sits between the two sides with its pins facing west.
set memory_y [on_grid [expr {$core_bottom + $tile_height + $spine_band}] $row]
set pair_width [expr {2 * $memory_width + $pair_channel}]
set cluster_width [expr {4 * $pair_width + $pair_channel + $kernel_width}]
set x [expr {$tiles_left + $tiles_width / 2 - $cluster_width / 2}]
# Memories that stand back to back keep a few sites apart: their M4
# obstructions would else come closer than the spacing rule allows.
set back_gap [expr {4 * $site}]
foreach {west east} {0 2 4 6 kernel - 1 3 5 7} {
  if {$west eq "kernel"} {
    set x [expr {$x + $pair_channel}]
    place_macro -macro_name [$kernel getName] \
      -location [list [on_grid $x $site] [on_grid [expr {$memory_y + ($memory_height - $kernel_height) / 2}] $row]] \
      -orientation R0
    set x [expr {$x + $kernel_width + $back_gap}]
    continue
  }
  place_macro -macro_name [$bank($west) getName] -location [list [on_grid $x $site] $memory_y] -orientation MY
  set x [expr {$x + $memory_width + $pair_channel}]
  place_macro -macro_name [$bank($east) getName] -location [list [on_grid $x $site] $memory_y] -orientation R0
  set x [expr {$x + $memory_width + $back_gap}]
}

# Potential memories: a mirrored pair at the west end of the spine, with the
# potential unit in their channel and the interface logic around them
set x [expr {$core_left + 2.0}]
place_macro -macro_name [$potential(0) getName] -location [list [on_grid $x $site] $memory_y] -orientation MY
set x [expr {$x + $memory_width + $pair_channel}]
place_macro -macro_name [$potential(1) getName] -location [list [on_grid $x $site] $memory_y] -orientation R0

# Macros inside the core, clear of each other, and fixed for the placer
set macros [lsearch -all -inline -exact -index 0 [lmap inst [$block getInsts] { list [[$inst getMaster] isBlock] $inst }] 1]
set macros [lmap item $macros { lindex $item 1 }]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  $inst setPlacementStatus FIRM
}

# Pins
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    } elseif {$port eq $name} {
      lappend bits [list 0 $port]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# West edge on M4, south to north: reset and AXI4-Lite toward the control
# logic, then the output stream from the potential unit and the input stream
# toward the charge writer, both at the height of the spine.
set west_pins [concat [bus rst_n] [bus s_axil_aresetn] \
  [bus s_axil_awaddr] [bus s_axil_awvalid] [bus s_axil_awready] \
  [bus s_axil_wdata] [bus s_axil_wstrb] [bus s_axil_wvalid] [bus s_axil_wready] \
  [bus s_axil_bresp] [bus s_axil_bvalid] [bus s_axil_bready] \
  [bus s_axil_araddr] [bus s_axil_arvalid] [bus s_axil_arready] \
  [bus s_axil_rdata] [bus s_axil_rresp] [bus s_axil_rvalid] [bus s_axil_rready] \
  [bus s_axil_phase] [bus axil_phase] \
  [bus m_axis_tdata] [bus m_axis_tvalid] [bus m_axis_tready] [bus m_axis_tlast] \
  [bus s_axis_tdata] [bus s_axis_tvalid] [bus s_axis_tready] [bus s_axis_tlast] [bus s_axis_tuser]]
set track 0.048
set pitch [expr {max(2, int(0.95 * $core_height / ([llength $west_pins] - 1) / $track)) * $track}]
set y [expr {$die_height / 2 - ([llength $west_pins] - 1) * $pitch / 2}]
foreach port $west_pins {
  place_pin -pin_name $port -layer M4 -location [list 0 [on_grid $y $track]] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# South edge on M5: clk at the south-west corner, where the chip's clock
# spine ends, then the test pins, all west of the first tile
set south_pins [concat [bus test_mode] [bus scan_en] [bus scan_in] [bus scan_out]]
place_pin -pin_name clk -layer M5 -location [list [expr {$margin / 2}] 0] -force_to_die_boundary
# The pitch is release 2.0's, which the chip's floorplan holds, and the last
# pin must stay west of the first tile.
set pitch [expr {6 * $track}]
set x [expr {$margin + 1.0}]
if {$x + ([llength $south_pins] - 1) * $pitch > $tiles_left - 1.0} {
  error "[llength $south_pins] south pins at $pitch um do not fit west of the first tile at $tiles_left um"
}
foreach port $south_pins {
  place_pin -pin_name $port -layer M5 -location [list [on_grid $x $track] 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Taps and end caps; rows stop 2 um short of every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_checkpoint_files floorplan
