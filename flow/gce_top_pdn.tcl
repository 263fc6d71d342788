# gce_top power grid: rails with M5 and M6 straps among the cells, M7 straps,
# and an M8 and M9 mesh over the whole die. The mesh reaches each tile's M6
# supply pins through the tiles' own M7 straps, and each memory's M4 pins
# through the memories' own M5 straps.

source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid; its M9 straps are the top's supply pins
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# M8 and M9 carry nothing but power, so the mesh is laid at the pitch that the
# memory cluster in the middle of the spine needs (about 1.9 W/mm2) over the
# whole die.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches that keep the via arrays within the kit's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps of their own onto their M6 pins
# The tile columns are not a multiple of the core's M7 pitch apart, so the
# core's straps would straddle some tile edges and lose their vias there.
# Each tile gets the same straps, placed from its own edge, up to the mesh.
# The core's M6 straps stop short of the tiles' M6 obstruction by the halo.
# The tile's supply pins are thin M6 straps, and the drop along them to the
# nearest M7 strap decided the top's worst drop at several bump offsets. So
# the straps stand at the pitch of the pins, and the offset puts a VSS and
# VDD pair on the tile's centre line, where the pins' current is drawn in the
# top's IR check. The offset is the first strap's centre, 0.4 um before the
# pair's middle.
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster gce_tile] getWidth]]
set tile_strap_offset [format %.3f [expr {fmod($tile_width / 2 - 0.4, 5.4)}]]
puts "Tile straps: a pair on the centre line at [format %.3f [expr {$tile_width / 2}]] um, offset $tile_strap_offset um"
define_pdn_grid -name tiles -macro -cells {gce_tile} -halo 0.5
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset $tile_strap_offset
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# Memories: M5 straps of their own onto their M4 pins
# Placed from each memory's edge, so that no strap ends half over a pin row
# (mirrored memories would else lose the vias at their pin edge). The offset
# puts a VSS and VDD pair on the memory's centre line (8.36 um), for the
# same reason as the tiles' straps: the M4 pins are 0.096 um wide.
define_pdn_grid -name memories -macro -cells {fakeram.*} -halo 2
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.88
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
write_checkpoint_files pdn
