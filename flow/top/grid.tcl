# Projector top power grid
#
# Rails on M1 and M2 in every row of the spine and the port bands, joined by
# M5 straps. M6 straps cross the port bands and the spine's outer strips,
# clear of the bus corridor in the spine's middle, and cover every tile,
# where they join the tile's M5 strap pins, and every SRAM, whose M4 supply
# pins they reach through M5 straps. M7 straps run over the whole die, and
# an M8 and M9 mesh carries the supply from the bumps (Specification, section
# Power grid and IR drop). The M9 straps lie under the bump columns: each rail has a bump
# on a 50 um pitch, the other rail's bumps half a pitch away in x and y, so
# every bump column belongs to one rail.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and corridor, from the placed tiles
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set north_tiles_low {}
set south_tiles_high {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $tile_master } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] == "R0" } {
    lappend north_tiles_low [ord::dbu_to_microns [$box yMin]]
  } else {
    lappend south_tiles_high [ord::dbu_to_microns [$box yMax]]
  }
}
set spine_low [expr { [tcl::mathfunc::max {*}$south_tiles_high] + $tile_halo }]
set spine_high [expr { [tcl::mathfunc::min {*}$north_tiles_low] - $tile_halo }]
set corridor_low [expr { ($spine_low + $spine_high - $bus_corridor_height) / 2 }]
set corridor_high [expr { $corridor_low + $bus_corridor_height }]

# M6 straps: width, spacing and pitch of a pair, as the platform's grid
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m6_pair [expr { 2 * $m6_width + $m6_spacing }]

# M7 straps: 0.544 um wide, a pair every 10.8 um over the die
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8

# M8 straps: 1.6 um wide, a pair every 10.8 um; 0.544 um on M7 and 1.6 um
# on M8 and M9 are widths whose via arrays pass the kit's rules
set m8_width 1.6
set m8_spacing 1.6
set m8_pitch 10.8

# M9 straps: three of each rail under every bump column of that rail, all
# inside the 16 um pad
set bump_pitch 50.0
set bump_first {VDD 25.0 VSS 50.0}
set m9_width 1.6
set m9_offsets {-5.6 0.0 5.6}

# Via cut pitches that the kit's rules accept: V6 cuts 45 nm apart at
# least (V6.S.1-2-3), V8 cuts as the GDS writer takes them
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Standard-cell grid of the spine and the bands
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# M6 pairs in each port band and in the spine's strips outside the corridor.
# A strap's offset places its centre line, counted from the core's edge.
proc add_m6_strip { low high } {
  global m6_width m6_spacing m6_pitch m6_pair core_y
  set count [expr { max(1, int(floor(($high - $low - $m6_pair) / $m6_pitch)) + 1) }]
  set used [expr { ($count - 1) * $m6_pitch + $m6_pair }]
  set offset [expr { $low + ($high - $low - $used + $m6_width) / 2 - $core_y }]
  add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $offset -number_of_straps $count
}
add_m6_strip $core_y [expr { $core_y + $band_depth }]
add_m6_strip $spine_low $corridor_low
add_m6_strip $corridor_high $spine_high
set core_high [ord::dbu_to_microns [$core yMax]]
add_m6_strip [expr { $core_high - $band_depth }] $core_high

add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset [expr { $m7_pitch / 4 }]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset [expr { $m8_pitch / 4 }]
foreach {net first} $bump_first {
  foreach offset $m9_offsets {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch \
      -offset [expr { $first + $offset - $core_x }]
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Tiles: M6 straps over the whole tile join its M5 strap pins
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $tile_master -grid_over_boundary
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr { $m6_pitch / 4 }]
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAMs: M5 straps cross their M4 supply pins, M6 and M7 straps over them
# reach the M8 straps, since an 8.4 um SRAM can fall between two M7 pairs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr { $strap_pitch / 4 }]
add_pdn_stripe -grid sram -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset [expr { $m6_pitch / 4 }]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_stripe -grid sram -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr { $m7_pitch / 4 }] \
  -offset [expr { $m7_pitch / 16 }]
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8}
