# gce_tile floorplan: a 1.2:1 core at 56% utilization with every pin on the north edge

source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Core size
# The scan swap comes after the floorplan, so each plain flop counts with the
# area of its scan twin. Taps add about half a percent on top.
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# At 800 ps the tree, hold and timing repairs add about 9% to the synthesized
# area, so a core at 58% of it would end at 62%, the top of the band. The
# core is sized for 61% after repair instead, about 56% at the floorplan.
set repair_growth 1.09
set utilization 0.61
set aspect 1.2
set row_height 0.27
set site_width 0.054

set core_area [expr {$cell_area * $repair_growth / $utilization}]
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set rows [expr {$rows + $rows % 2}]
set sites [expr {int(ceil($aspect * $rows * $row_height / $site_width - 1e-6))}]
puts "Tile core: [format %.1f $cell_area] um2 of cells, $rows rows of $sites sites"

# The tile must stay within its die area goal and fit the top's fixed die, so
# a netlist that needs more stops here rather than growing the outline
set margin 1.08
set die_area [expr {($sites * $site_width + 2 * $margin) * ($rows * $row_height + 2 * $margin)}]
if {$die_area > 3100.0} {
  error "a tile of [format %.1f $die_area] um2 is over the die area goal of 3,100 um2"
}

# An even row count and margins of whole row pairs keep the rails in step
# when the top places the tile mirrored. The margin is a whole number of
# pitches of every layer up to M5, so the kit's tracks need no shift.
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Pins
# All pins sit on the north edge on M5. The operand feeds, with the clock
# among them, take the middle of the edge above the MAC columns; the readout
# is to the west, and the reset, test and scan pins to the east.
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

set pin_order [concat \
  [bus res_data] [bus feed_res_sel] [bus feed_hold] \
  [bus feed_charge_op] [lrange [bus feed_charge] 0 31] [bus feed_stall] [bus clk] \
  [bus feed_tag] [bus feed_coef] [lrange [bus feed_charge] 32 63] \
  [bus rst_n] [bus test_mode] [bus scan_en] [bus scan_in] [bus scan_out]]

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
if {[llength $pin_order] != [llength $ports]} {
  error "pin order names [llength $pin_order] of [llength $ports] ports"
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]
set track 0.048
# Pins spread over the middle nine tenths of the edge, at whole tracks
set pitch [expr {max(2, int(0.9 * $die_width / ([llength $pin_order] - 1) / $track)) * $track}]
set span [expr {([llength $pin_order] - 1) * $pitch}]
set first [expr {round(($die_width - $span) / 2 / $track) * $track + 0.012}]
set index 0
foreach port $pin_order {
  place_pin -pin_name $port -layer M5 -location [list [expr {$first + $index * $pitch}] $die_top] \
    -force_to_die_boundary
  incr index
}

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

report_design_area
write_checkpoint_files floorplan
