# Projector top pins
#
# Link and tile scan ports leave at the outer edge of their tile, each on the
# free M5 track nearest the tile pin that it serves, so that the wire through
# its port buffer runs straight across the port band. All other ports enter
# at the spine's west edge on M4 (Specification, section Pins): lanes 0 and 1
# north of the clock and control pins, lanes 2 and 3 south of them.

set tech [ord::get_db_tech]

# Centre of an instance pin in dbu
proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Place a port on the free track of a vertical layer nearest x (dbu), on the
# north or south die edge, searching outward from x. Tracks within a strap
# keepout or already taken are skipped.
proc place_port_near { bterm x edge layer_name used_name } {
  global pin_length strap_keepouts
  upvar 1 $used_name used
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
  set nearest [expr { int(round(double($x - [lindex $tracks 0]) / $pitch)) }]
  set clearance [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
  set best ""
  for { set step 0 } { $step < [llength $tracks] && $best == "" } { incr step } {
    foreach index [list [expr { $nearest - $step }] [expr { $nearest + $step }]] {
      if { $index < 0 || $index >= [llength $tracks] } {
        continue
      }
      set track [lindex $tracks $index]
      if { [info exists used($track)] } {
        continue
      }
      set clear 1
      foreach keepout $strap_keepouts {
        lassign $keepout low high
        if { $track + $clearance > $low && $track - $clearance < $high } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set best $track
        break
      }
    }
  }
  if { $best == "" } {
    error "no free $layer_name track for [$bterm getName]"
  }
  set used($best) 1
  set die [$block getDieArea]
  set y [expr { $edge == "south" ? [$die yMin] : [$die yMax] }]
  place_pin -pin_name [$bterm getName] -layer $layer_name \
    -location [list [ord::dbu_to_microns $best] [ord::dbu_to_microns $y]] \
    -pin_size [list [ord::dbu_to_microns [$layer getWidth]] $pin_length] -force_to_die_boundary
}

# Place pins in the given order, north to south, on the west edge, spread
# evenly over the tracks of a horizontal layer between y_low and y_high (um)
proc place_west_pins { pins layer_name y_low y_high } {
  global pin_length
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if { $y >= [ord::microns_to_dbu $y_low] && $y <= [ord::microns_to_dbu $y_high] } {
      lappend tracks $y
    }
  }
  set tracks [lsort -integer -decreasing $tracks]
  set count [llength $pins]
  if { $count > [llength $tracks] } {
    error "$count pins need more than the [llength $tracks] tracks on the west edge"
  }
  set step [expr { double([llength $tracks]) / $count }]
  set x [[$block getDieArea] xMin]
  for { set i 0 } { $i < $count } { incr i } {
    set y [lindex $tracks [expr { int(($i + 0.5) * $step) }]]
    place_pin -pin_name [lindex $pins $i] -layer $layer_name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list $pin_length [ord::dbu_to_microns [$layer getWidth]]] -force_to_die_boundary
  }
}

# Ports wired straight to a pin on a tile's outer edge go to that edge:
# north for the R0 row, south for the mirrored row. A port that also reaches
# other tiles, such as scan_en on their spine edges, enters at the west.
set edge_ports {}
array set used_tracks_north {}
array set used_tracks_south {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $tile_master } {
    continue
  }
  set tile_box [$inst getBBox]
  set edge [expr { [$inst getOrient] == "R0" ? "north" : "south" }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    if { ($edge == "north" && [$box yMax] != [$tile_box yMax]) || ($edge == "south" && [$box yMin] != [$tile_box yMin]) } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [llength [$net getITerms]] != 1 } {
        continue
      }
      lassign [iterm_center $iterm] x
      place_port_near $bterm $x $edge $pin_layer used_tracks_$edge
      lappend edge_ports [$bterm getName]
    }
  }
}

# The rest enter at the spine's west edge
set west_ports {}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $edge_ports [$bterm getName]] < 0 && [$bterm getSigType] == "SIGNAL" } {
    lappend west_ports [$bterm getName]
  }
}
proc lane_ports { lane } {
  return [concat trk${lane}_valid trk${lane}_sof trk${lane}_eof [port_bits trk${lane}_data]]
}
set lanes [llength [lsearch -all -regexp $west_ports {^trk[0-9]+_valid$}]]
set lane_names {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  lappend lane_names {*}[lane_ports $lane]
}
set control {}
foreach name [lsort -dictionary $west_ports] {
  if { [lsearch -exact $lane_names $name] < 0 && $name != $clock_port } {
    lappend control $name
  }
}
set half [expr { [llength $control] / 2 }]
set west_order {}
for { set lane 0 } { $lane < $lanes / 2 } { incr lane } {
  lappend west_order {*}[lane_ports $lane]
}
lappend west_order {*}[lrange $control 0 [expr { $half - 1 }]] $clock_port {*}[lrange $control $half end]
for { set lane [expr { $lanes / 2 }] } { $lane < $lanes } { incr lane } {
  lappend west_order {*}[lane_ports $lane]
}
if { [llength $west_order] != [llength $west_ports] } {
  error "[llength $west_ports] west ports but [llength $west_order] in the plan"
}
place_west_pins $west_order $west_pin_layer $spine_low $spine_high
puts "Placed [llength $edge_ports] pins at the tiles' outer edges and [llength $west_order] at the west edge"
