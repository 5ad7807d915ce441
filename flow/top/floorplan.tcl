# Top floorplan
#
# Reads 1_synth.v, the SDC (SDC_FILE), the kit's, the SRAM's and the tile's
# views, and the top's settings and pin plan (LEVEL_DIR/pins.tcl). Sizes the
# die from the tile abstract, places the sixteen tiles in two rows about the
# spine and the eight map SRAMs in their lane groups, all found by master and
# name, keeps rows only in the spine and the port bands, places the taps and
# the pins, and reserves channels at the SRAM pins. Writes 2_floorplan.odb and
# reports/floorplan.txt.

source $::env(FLOW_SCRIPTS)/common.tcl
load_checkpoint 1_synth.v

set db [ord::get_db]
set block [ord::get_db_block]

# Check the constraints against the netlist; an unconstrained endpoint stops the stage
check_constraints floorplan

# Snap a length in um to a multiple of grid (um): floor, ceil or round
proc snap { value grid mode } {
  set steps [expr { double([ord::microns_to_dbu $value]) / [ord::microns_to_dbu $grid] }]
  set steps [expr { $mode == "floor" ? floor($steps) : ($mode == "ceil" ? ceil($steps) : round($steps)) }]
  return [ord::dbu_to_microns [expr { int($steps) * [ord::microns_to_dbu $grid] }]]
}

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "no LEF master $name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Instances of a master, by the number at the end of their own name or of
# the first level of their hierarchical name (u_tile_7, u_map_phi_2.u_sram)
proc instances_by_index { master_name pattern } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    if { [regexp $pattern [$inst getName] -> index] } {
      dict set found $index $inst
    }
  }
  return $found
}

# Sizes of the tile abstract, the SRAM, a row and a site
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $sram_master] sram_width sram_height
foreach lib [$db getLibs] {
  set site [$lib findSite $kit_site]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set tiles [instances_by_index $tile_master {^u_tile_([0-9]+)$}]
set tile_count [dict size $tiles]
set columns [expr { $tile_count / 2 }]

# Heights, south to north. Rows run from the core's bottom edge, so every
# edge below lies on the row grid: the port band, the tile's halo, the
# tile, its halo, the spine, and the same again mirrored.
set band [snap $band_depth $row_height ceil]
set halo [snap $tile_halo $row_height ceil]
set spine [snap $spine_height $row_height round]
set tile_rows_height [snap $tile_height $row_height ceil]
set south_tile_y [expr { $core_margin + $band + $halo }]
set spine_low [expr { $south_tile_y + $tile_rows_height + $halo }]
set spine_high [expr { $spine_low + $spine }]
set north_tile_y [expr { $spine_high + $halo }]
set north_band_low [expr { $north_tile_y + $tile_rows_height + $halo }]
set core_high [expr { $north_band_low + $band }]
set die_height [expr { $core_high + $core_margin }]

# Widths, west to east: the west band (the spine's first rows, which hold
# the west port buffers), the halo, eight tiles with their channels, the
# halo. Tile origins snap to the tile grid, so a channel can exceed the
# setting by less than one grid step.
set first_tile_x [snap [expr { $core_margin + $band + $halo }] $tile_grid ceil]
set tile_x {}
for { set column 0 } { $column < $columns } { incr column } {
  lappend tile_x [snap [expr { $first_tile_x + $column * ($tile_width + $tile_channel) }] $tile_grid round]
}
set core_width [snap [expr { [lindex $tile_x end] + $tile_width + $halo - $core_margin }] $site_width ceil]
set core_high_x [expr { $core_margin + $core_width }]
set die_width [expr { $core_high_x + $core_margin }]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_high_x $core_high]
source $kit_tracks

# Place the tiles: 0 to 7 in the north row (R0, bus pins on the south edge),
# 8 to 15 in the south row mirrored (MX), so that their bus pins face the
# spine and their links the die's edge (Specification, section Floorplan)
dict for {index inst} $tiles {
  set column [expr { $index % $columns }]
  if { $index < $columns } {
    set orient R0
    set y $north_tile_y
  } else {
    set orient MX
    set y $south_tile_y
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $tile_x $column] $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place the SRAMs: lane groups side by side from the west band's edge. In
# each group the phi SRAM (R0, pins west) and the eta SRAM (MY, pins east)
# stand back to back in the group's middle, so that each pin edge faces the
# lane's logic on its side, and neighbouring pairs are sram_pair_gap apart.
set lanes_x [expr { $core_margin + $band }]
set pair_width [expr { 2 * $sram_width + $sram_back_gap }]
set group_width [expr { $pair_width + $sram_pair_gap }]
set sram_y [snap [expr { ($spine_low + $spine_high - $sram_height) / 2 }] $sram_grid_y round]
set srams [dict create]
foreach {map pattern orient} [list phi {^u_map_phi_([0-9]+)\.} R0 eta {^u_map_eta_([0-9]+)\.} MY] {
  dict for {lane inst} [instances_by_index $sram_master $pattern] {
    set middle [expr { $lanes_x + ($lane + 0.5) * $group_width }]
    if { $map == "phi" } {
      set x [snap [expr { $middle - $sram_back_gap / 2 - $sram_width }] $site_width floor]
    } else {
      set x [snap [expr { $middle + $sram_back_gap / 2 }] $site_width ceil]
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient
    $inst setPlacementStatus FIRM
    dict set srams $map$lane $inst
  }
}
set lanes [expr { [dict size $srams] / 2 }]
if { $lanes == 0 || [dict size $srams] != 2 * $lanes } {
  error "found [dict size $srams] map SRAMs, expected a phi and an eta SRAM for each lane"
}
set lanes_high_x [expr { $lanes_x + $lanes * $group_width }]

# Keep rows only where they can hold tapped cells: cut them around every
# macro, and drop the pieces in the channels and beside the tile rows
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# Keep global placement out of a channel at each SRAM pin edge, for the
# hold buffers that repair adds later; legalisation may still use it
foreach inst [dict values $srams] {
  set box [$inst getBBox]
  set width [ord::microns_to_dbu $sram_pin_channel]
  if { [$inst getOrient] == "R0" } {
    set low [expr { [$box xMin] - $width }]
    set high [$box xMin]
  } else {
    set low [$box xMax]
    set high [expr { [$box xMax] + $width }]
  }
  set blockage [odb::dbBlockage_create $block $low [$box yMin] $high [$box yMax]]
  $blockage setSoft
}

# Pins
set strap_keepouts [strap_ranges]
source $::env(LEVEL_DIR)/pins.tcl

# One tie cell for each load, so that no constant net crosses the spine.
# Ties of tile pins land outside the rows, so all are left for global
# placement to place.
repair_tie_fanout [get_lib_pins */[join $kit_tie_lo /]]
repair_tie_fanout [get_lib_pins */[join $kit_tie_hi /]]
foreach inst [$block getInsts] {
  if { [lsearch -exact [list [lindex $kit_tie_lo 0] [lindex $kit_tie_hi 0]] [[$inst getMaster] getName]] >= 0 } {
    $inst setPlacementStatus NONE
  }
}

# Report the floorplan
set report [open $out/reports/floorplan.txt w]
puts $report [format "Die: %.3f x %.3f um; core %.3f to %.3f um in x, %.3f to %.3f um in y" \
  $die_width $die_height $core_margin $core_high_x $core_margin $core_high]
puts $report [format "Tile abstract: %.3f x %.3f um; SRAM: %.3f x %.3f um" \
  $tile_width $tile_height $sram_width $sram_height]
puts $report [format "South band rows: y %.3f to %.3f um" $core_margin [expr { $core_margin + $band }]]
puts $report [format "South tile row (MX): y %.3f to %.3f um" $south_tile_y [expr { $south_tile_y + $tile_height }]]
puts $report [format "Spine rows: y %.3f to %.3f um (%.2f um)" $spine_low $spine_high $spine]
puts $report [format "North tile row (R0): y %.3f to %.3f um" $north_tile_y [expr { $north_tile_y + $tile_height }]]
puts $report [format "North band rows: y %.3f to %.3f um" $north_band_low $core_high]
puts $report [format "West band: x %.3f to %.3f um in the spine rows" $core_margin $lanes_x]
puts $report [format "Lane groups: x %.3f to %.3f um, %.3f um each" $lanes_x $lanes_high_x $group_width]
set gaps {}
for { set column 1 } { $column < $columns } { incr column } {
  lappend gaps [format %.3f [expr { [lindex $tile_x $column] - [lindex $tile_x [expr { $column - 1 }]] - $tile_width }]]
}
puts $report "Tile columns at x: [lmap x $tile_x { format %.3f $x }] um"
puts $report "Channels between tiles: $gaps um"
puts $report [format "Gap between tile rows and spine rows: %.3f um" $halo]
puts $report "Tiles:"
foreach index [lsort -integer [dict keys $tiles]] {
  set inst [dict get $tiles $index]
  set box [$inst getBBox]
  puts $report [format "  %-10s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
puts $report "SRAMs:"
foreach key [lsort [dict keys $srams]] {
  set inst [dict get $srams $key]
  set box [$inst getBBox]
  puts $report [format "  %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}
puts $report [format "Rows: %d, %.1f um2" [llength [$block getRows]] $row_area]
close $report
puts [read [open $out/reports/floorplan.txt]]

write_checkpoint 2_floorplan.odb
