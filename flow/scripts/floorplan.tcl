# Floorplan
#
# Reads 1_synth.v, the SDC (SDC_FILE), the kit's LEF and Liberty of every
# corner, and the level's settings and pin plan (LEVEL_DIR/pins.tcl). Sizes
# the core from the scan-inserted cell area, less the buffers that placement
# rebuilds, so that cells and taps fill the target utilisation at placement.
# Makes rows and tracks, places the pins and the well taps, and splits the
# tie cells. Writes 2_floorplan.odb and reports/floorplan.txt.

source $::env(FLOW_SCRIPTS)/common.tcl
load_checkpoint 1_synth.v

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $out/reports/floorplan.txt w]

# Check the constraints against the netlist; an unconstrained endpoint stops the stage
check_constraints floorplan

# Cell area after scan, without the mapper's buffers, which placement
# removes: each DFFHQN becomes the SDFH of its drive
proc area_um2 { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
set cell_area 0.0
set buffer_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp $kit_buffer_pattern [$master getName]] } {
    set buffer_area [expr { $buffer_area + [area_um2 $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [area_um2 $master] }]
  if { [regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive vt] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr { $scan_area + [area_um2 $scan_master] - [area_um2 $master] }]
    incr flops
  }
}
set placed_area [expr { ($cell_area + $scan_area) * (1.0 + $placement_growth) }]

# Core of the given area (um2) and height over width, with its die; rows
# fill the core on the site grid
foreach lib [$db getLibs] {
  set site [$lib findSite $kit_site]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc make_core { area } {
  global core_aspect core_margin site_width row_height kit_site kit_tracks
  set height [expr { sqrt($area * $core_aspect) }]
  set rows [expr { int(ceil($height / $row_height)) }]
  set height [expr { $rows * $row_height }]
  set sites [expr { int(ceil($area / $height / $site_width)) }]
  set width [expr { $sites * $site_width }]
  set die_width [expr { $width + 2 * $core_margin }]
  set die_height [expr { $height + 2 * $core_margin }]
  initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
      [expr { $core_margin + $width }] [expr { $core_margin + $height }]]
  source $kit_tracks
  return [expr { $width * $height }]
}

proc tap_area { } {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
      set area [expr { $area + [area_um2 [$inst getMaster]] }]
    }
  }
  return $area
}

proc place_taps { } {
  global kit_tap_cell kit_tap_distance
  tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell
}

# Size the core from the cells alone, measure the share that taps take of
# it, then size it again with the taps in
set core_area [make_core [expr { $placed_area / $target_utilisation }]]
place_taps
set tap_share [expr { [tap_area] / $core_area }]
tapcell_ripup
set core_area [make_core [expr { $placed_area / ($target_utilisation - $tap_share) }]]
place_taps
set taps [tap_area]

# Pins
set strap_keepouts [strap_ranges]
source $::env(LEVEL_DIR)/pins.tcl

# Give each load of a constant its own tie cell
repair_tie_fanout [get_lib_pins */[join $kit_tie_lo /]]
repair_tie_fanout [get_lib_pins */[join $kit_tie_hi /]]

# Report the sizing
set core [$block getCoreArea]
set die [$block getDieArea]
puts $report "Synthesised cell area: [format %.1f $cell_area] um2 ($flops flops), and buffers [format %.1f $buffer_area] um2"
puts $report "Added by scan flops: [format %.1f $scan_area] um2"
puts $report "Expected growth through placement: [format %.0f [expr { 100 * $placement_growth }]]%"
puts $report "Taps: [format %.1f $taps] um2"
puts $report "Core: [format %.3f [ord::dbu_to_microns [$core dx]]] x [format %.3f [ord::dbu_to_microns [$core dy]]] um ([format %.1f $core_area] um2)"
puts $report "Die: [format %.3f [ord::dbu_to_microns [$die dx]]] x [format %.3f [ord::dbu_to_microns [$die dy]]] um"
puts $report "Expected utilisation at placement: [format %.1f [expr { 100 * ($placed_area + $taps) / $core_area }]]%"
close $report
puts [read [open $out/reports/floorplan.txt]]

write_checkpoint 2_floorplan.odb
