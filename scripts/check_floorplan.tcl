# Floorplan and scan check
#
# Reads a placed database (CHECK_DB) of the level CHECK_LEVEL (proj_tile or
# proj_top), the level's flow settings and the constants of proj_pkg. Holds
# them to the floorplan and scan targets: utilisation, channels and keep-outs,
# pin sides and layers, macro orientation, scan chains, routing layers and the
# clock pin. Prints one line for each item, with its figure and PASS or FAIL.
# Writes nothing. Exits 1 if any item fails, and an item that can't be read
# fails.

set root [file normalize [file join [file dirname [info script]] ..]]

# Targets

# Tile utilisation: cells and taps over the core, fill excluded
# (Requirements, item 5; Design review, DR7)
set utilisation_target_pct 52.0
set utilisation_tolerance_pct 1.0

# Chains hold at most 3,000 flops (Specification, section Modes and scan)
set chain_max_flops 3000

# Tile pins on M5, clk at the middle of the spine edge, taken as within
# 2 um (Specification, section Pins)
set tile_pin_layer M5
set clock_middle_tolerance_um 2.0

# Highest routing layer of each level (Requirements, item 6)
array set top_routing_layer {proj_tile M5 proj_top M7}

# Channels between tiles (Requirements, item 5), tile rows against the
# spine, SRAM pairs and SRAM pin channels (Specification, sections Die and
# rows and Spine)
set channel_max_um 12.0
set spine_gap_max_um 2.0
set sram_pair_gap_min_um 40.0
set sram_pin_channel_min_um 5.0

# Port-buffer bands about 10 um deep (Specification, section Port-buffer
# bands); the extra half micron lets a band snap up to whole rows
set port_band_um 10.5

# North tiles R0, south tiles MX; phi SRAMs R0 with pins west, eta SRAMs MY
# with pins east (Specification, sections Die and rows and Spine)
set north_tile_orient R0
set south_tile_orient MX
array set sram_orient {phi R0 eta MY}

# Results

set items 0
set failures 0
proc result { status item text } {
  incr ::items
  if { $status != "PASS" } {
    set status FAIL
    incr ::failures
  }
  puts [format "%-4s  %-20s %s" $status $item $text]
}

proc pass_if { ok item text } { result [expr { $ok ? "PASS" : "FAIL" }] $item $text }

# At most a few names, with the count of the rest
proc some { names { count 4 } } {
  set shown [lrange $names 0 [expr { $count - 1 }]]
  if { [llength $names] > $count } { lappend shown "and [expr { [llength $names] - $count }] more" }
  return [join $shown ", "]
}

# Pass an item with no faults found, else fail it and name a few after a
# label, which may hold their count as %d
proc judge { item text bad { label "%d failing: " } { count 4 } } {
  if { $bad == {} } {
    result PASS $item $text
  } else {
    result FAIL $item "$text; [format $label [llength $bad]][some $bad $count]"
  }
}

# Run an item; an error in it fails that item
proc item { name body } {
  if { [catch { uplevel 1 $body } message] } { result FAIL $name "could not be judged: $message" }
}

# Fail the whole check before any item
proc stop { item text } {
  result FAIL $item $text
  exit 1
}

proc um { dbu } { return [ord::dbu_to_microns $dbu] }
proc fmt { value } { return [format %.3f $value] }
proc lowest { values } { return [tcl::mathfunc::min {*}$values] }
proc highest { values } { return [tcl::mathfunc::max {*}$values] }

# Pairs of a dictionary as "name value, ..."
proc pairs_text { pairs } { return [join [lmap {name value} $pairs { list $name $value }] ", "] }

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Inputs

if { ![info exists ::env(CHECK_LEVEL)] || ![info exists ::env(CHECK_DB)] } {
  stop inputs "CHECK_LEVEL and CHECK_DB must be set"
}
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
array set settings_file {proj_tile flow/tile/settings.tcl proj_top flow/top/settings.tcl}
if { ![info exists settings_file($level)] } { stop inputs "unknown level $level, expected proj_tile or proj_top" }
puts "check_floorplan $level: $database"
if { ![file exists $database] } { stop database "$database does not exist" }
if { [catch { read_db $database } message] } { stop database "$database could not be read: $message" }
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Plain integer constants of the package, as global variables
if { [catch { read_text $root/rtl/common/proj_pkg.sv } package] } { stop constants $package }
foreach name {TILES ROW_TILES COLUMNS LANES TILE_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if { ![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\[0-9\]+)\\s*;" $package -> $name] } {
    stop constants "no integer constant $name in proj_pkg.sv"
  }
}

proc layer_level { name } {
  set layer [$::tech findLayer $name]
  if { $layer == "NULL" || [$layer getRoutingLevel] == 0 } { error "no routing layer $name" }
  return [$layer getRoutingLevel]
}

# Hold the level's plain settings (set NAME VALUE) to their targets; an
# expression or a missing setting can't be judged. Each rule is {NAME TEST
# LIMIT UNIT}: TEST max, min or is, range with LIMIT {LOW HIGH}, or layers
# for a layer range (such as M2-M5) whose highest layer is at most LIMIT.
proc check_settings { rules } {
  set file $::settings_file($::level)
  set values [dict create]
  foreach rule $rules { dict set names [lindex $rule 0] 1 }
  foreach line [split [read_text $::root/$file] "\n"] {
    if { [regexp {^\s*set\s+(\w+)\s+(\S+)\s*$} $line -> name value] && [dict exists $names $name] } {
      if { [regexp {[][$]} $value] } { error "setting $name is not a plain value: $value" }
      dict set values $name $value
    }
  }
  set bad {}
  foreach rule $rules {
    lassign $rule name test limit unit
    if { ![dict exists $values $name] } { error "no setting $name in $file" }
    set value [dict get $values $name]
    lassign $limit low high
    switch $test {
      max { set fault [expr { $value > $limit ? "over $limit$unit" : "" }] }
      min { set fault [expr { $value < $limit ? "under $limit$unit" : "" }] }
      is { set fault [expr { $value != $limit ? "not $limit$unit" : "" }] }
      range { set fault [expr { $value < $low || $value > $high ? "not $low to $high" : "" }] }
      layers {
        if { ![regexp {^(M[0-9]+)-(M[0-9]+)$} $value -> low high] } { error "layer range $value is not LOW-HIGH" }
        set fault [expr { [layer_level $high] > [layer_level $limit] ? "above $limit" : "" }]
      }
    }
    if { $fault != "" } { lappend bad "$name $value, $fault" }
  }
  judge settings [pairs_text $values] $bad
}

# Ports

proc signal_ports { } {
  set ports [lmap bterm [$::block getBTerms] { expr { [$bterm getSigType] == "SIGNAL" ? $bterm : [continue] } }]
  if { $ports == {} } { error "the database has no signal ports" }
  return $ports
}

# Die edge of a port's shapes (south, north, west, east), "inside" if one
# doesn't touch the boundary, "mixed" if they differ, and their layers
proc port_place { bterm } {
  set die $::die
  set edges {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend layers [expr { $layer == "NULL" ? "none" : [$layer getName] }]
      lappend edges [expr { [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" :
        [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside" }]
    }
  }
  set edges [lsort -unique $edges]
  if { $edges == {} } { return [list unplaced {}] }
  if { [llength $edges] > 1 } { return [list mixed [lsort -unique $layers]] }
  return [list [lindex $edges 0] [lsort -unique $layers]]
}

# Centre in dbu of a port's first shape
proc port_center { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Port name without its bit index, and the index (-1 for none)
proc base_name { name } {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}
proc bit_index { name } { return [expr { [regexp {\[([0-9]+)\]$} $name -> index] ? $index : -1 }] }

# Count a port on its edge if that is the expected one, else name the fault
proc place_port { name edge expected } {
  upvar 1 counts counts bad bad
  if { $edge != $expected } {
    lappend bad "$name on $edge, not $expected"
  } else {
    dict incr counts $edge
  }
}

# Scan

# Buffers and inverters pass the shifted bit along a chain, and so does a
# lock-up latch from D to Q
set repeater_cells {^(BUF|INV|HB|CKINV)}
set latch_cells {^(DLL|DHL)}
proc is_scan_flop { master } { return [expr { [$master isSequential] && [$master findMTerm SI] != "NULL" }] }

proc output_nets { inst } {
  return [lmap iterm [$inst getITerms] {
    expr { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" ? [$iterm getNet] : [continue] }
  }]
}

# Loads that a net reaches through repeaters, and through lock-up latches
# if through_latches is set: {pin INST PIN} for each other input pin,
# {port NAME} for each output port and {latch INST} for each latch passed
proc loads_through { net { through_latches 0 } } {
  set loads {}
  set queue [list $net]
  set seen [dict create]
  while { $queue != {} } {
    set queue [lassign $queue net]
    if { $net == "NULL" || $net == "" || [dict exists $seen [$net getId]] } { continue }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp $::repeater_cells $cell] } {
        lappend queue {*}[output_nets $inst]
      } elseif { $through_latches && [regexp $::latch_cells $cell] && $pin == "D" } {
        lappend loads [list latch $inst]
        lappend queue {*}[output_nets $inst]
      } else {
        lappend loads [list pin $inst $pin]
      }
    }
  }
  return $loads
}

# Scan inputs of flops and macros and scan output ports that a net reaches,
# as {NAME flop INST}, {NAME macro INST} and {NAME port PORT}; the lock-up
# latches passed are marked in chain_of when a chain is given
proc scan_reach { net { chain "" } } {
  set endpoints {}
  foreach load [loads_through $net 1] {
    lassign $load kind inst pin
    if { $kind == "latch" } {
      if { $chain != "" } { set ::chain_of([$inst getId]) $chain }
    } elseif { $kind == "port" } {
      if { [base_name $inst] == "scan_out" } { lappend endpoints [list "port $inst" port $inst] }
    } elseif { [[$inst getMaster] isBlock] } {
      if { [base_name $pin] == "scan_in" } { lappend endpoints [list "[$inst getName]/$pin" macro $inst] }
    } elseif { [is_scan_flop [$inst getMaster]] && $pin == "SI" } {
      lappend endpoints [list "[$inst getName]/SI" flop $inst]
    }
  }
  return $endpoints
}

proc reach_text { endpoints } {
  return [expr { $endpoints == {} ? "nothing" : [some [lmap endpoint $endpoints { lindex $endpoint 0 }]] }]
}

# Follow a chain from its input port along the SI pins to its output port,
# marking its flops and latches in chain_of. Returns {flops error}.
proc follow_chain { input output chain } {
  set bterm [$::block findBTerm $input]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } { return [list 0 "no net on $input"] }
  set net [$bterm getNet]
  set flops 0
  set last $input
  while { 1 } {
    set endpoints [scan_reach $net $chain]
    lassign [lindex $endpoints 0] name kind inst
    if { [llength $endpoints] != 1 || $kind == "macro" } {
      return [list $flops "after $last the chain reaches [reach_text $endpoints]"]
    }
    if { $kind == "port" } {
      return [list $flops [expr { $inst == $output ? "" : "ends at port $inst, not $output" }]]
    }
    if { [info exists ::chain_of([$inst getId])] } { return [list $flops "[$inst getName] is reached twice"] }
    set ::chain_of([$inst getId]) $chain
    incr flops
    set last [$inst getName]
    set net [lindex [output_nets $inst] end]
    if { $net == "" } { return [list $flops "$last drives no net"] }
  }
}

# Macros of the top

# Tiles 0 to ROW_TILES - 1 form the north row, the rest the south row
proc row_tiles { row } {
  return [dict filter $::tiles script {index inst} { expr { ($index < $::ROW_TILES) == ($row == "north") } }]
}

# Edge of a macro that its signal pins face, from the centre of their shapes
proc pin_edge_of { inst } {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } { continue }
    set pin [$iterm getBBox]
    set sum_x [expr { $sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } { error "[$inst getName] has no signal pins" }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  set distances [list [list west [expr { $x - [$box xMin] }]] [list east [expr { [$box xMax] - $x }]] \
    [list south [expr { $y - [$box yMin] }]] [list north [expr { [$box yMax] - $y }]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# A box seen from a macro's edge, as {depth beyond the edge to the box's
# near side, depth to its far side, overlap along the edge, whether it
# spans the whole edge}
proc from_edge { inst edge box } {
  set own [$inst getBBox]
  if { $edge == "west" || $edge == "east" } {
    set overlap [expr { min([$own yMax], [$box yMax]) - max([$own yMin], [$box yMin]) }]
    set spans [expr { [$box yMin] <= [$own yMin] && [$box yMax] >= [$own yMax] }]
  } else {
    set overlap [expr { min([$own xMax], [$box xMax]) - max([$own xMin], [$box xMin]) }]
    set spans [expr { [$box xMin] <= [$own xMin] && [$box xMax] >= [$own xMax] }]
  }
  switch $edge {
    west { set depths [list [expr { [$own xMin] - [$box xMax] }] [expr { [$own xMin] - [$box xMin] }]] }
    east { set depths [list [expr { [$box xMin] - [$own xMax] }] [expr { [$box xMax] - [$own xMax] }]] }
    south { set depths [list [expr { [$own yMin] - [$box yMax] }] [expr { [$own yMin] - [$box yMin] }]] }
    north { set depths [list [expr { [$box yMin] - [$own yMax] }] [expr { [$box yMax] - [$own yMax] }]] }
  }
  return [list {*}$depths $overlap $spans]
}

# Level items

if { $level == "proj_tile" } {
  item settings {
    set low [expr { ($utilisation_target_pct - $utilisation_tolerance_pct) / 100 }]
    set high [expr { ($utilisation_target_pct + $utilisation_tolerance_pct) / 100 }]
    check_settings [list [list target_utilisation range [list $low $high]] [list scan_max_chain max $chain_max_flops] \
      [list pin_layer is $tile_pin_layer] [list signal_layers layers $top_routing_layer(proj_tile)] \
      [list clock_layers layers $top_routing_layer(proj_tile)]]
  }

  # Fill and decaps (LEF class CORE SPACER) are left out
  item utilisation {
    set area [dict create cells 0.0 taps 0.0]
    set count [dict create cells 0 taps 0]
    set unplaced 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set type [$master getType]
      if { $type == "CORE_SPACER" } { continue }
      if { ![$inst isPlaced] } { incr unplaced }
      set kind [expr { $type == "CORE_WELLTAP" ? "taps" : "cells" }]
      dict set area $kind [expr { [dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]] }]
      dict incr count $kind
    }
    set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
    if { [dict get $count cells] == 0 || $core_area <= 0 } {
      result FAIL utilisation "[dict get $count cells] cells in a core of [fmt $core_area] um2"
    } else {
      set utilisation [expr { 100 * ([dict get $area cells] + [dict get $area taps]) / $core_area }]
      set low [expr { $utilisation_target_pct - $utilisation_tolerance_pct }]
      set high [expr { $utilisation_target_pct + $utilisation_tolerance_pct }]
      set text [format "%.2f%% (%d cells %.1f um2, %d taps %.1f um2, core %.3f x %.3f um), limit %.1f to %.1f%%" \
        $utilisation [dict get $count cells] [dict get $area cells] [dict get $count taps] [dict get $area taps] \
        [um [$core dx]] [um [$core dy]] $low $high]
      if { $unplaced > 0 } {
        result FAIL utilisation "$text; $unplaced cells unplaced"
      } else {
        pass_if [expr { $utilisation >= $low && $utilisation <= $high }] utilisation $text
      }
    }
  }

  # The spine edge is south and the outer edge north, since the tile is
  # placed R0 in the north row and MX in the south row
  item "pin sides" {
    set counts [dict create south 0 north 0]
    set bad {}
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set base [base_name $name]
      set expected [expr { [regexp {^(bus_.*|tile_id|rst_n|scan_en|clk)$} $base] ? "south" :
        [regexp {^(lnk_.*|scan_in|scan_out)$} $base] ? "north" : "" }]
      lassign [port_place $bterm] edge
      if { $expected == "" } {
        lappend bad "$name (no side planned, on $edge)"
      } else {
        place_port $name $edge $expected
      }
    }
    set text "[dict get $counts south] pins on the south (spine) edge, [dict get $counts north] on the north (outer) edge"
    judge "pin sides" $text $bad
  }

  item "clock pin" {
    set bterm [$block findBTerm clk]
    if { $bterm == "NULL" || [$bterm getBPins] == {} } {
      result FAIL "clock pin" "no placed pin clk"
    } else {
      lassign [port_place $bterm] edge
      lassign [port_center $bterm] x
      set offset [um [expr { abs($x - ([$die xMin] + [$die xMax]) / 2) }]]
      set text "clk [fmt $offset] um from the middle of the $edge edge, at most [fmt $clock_middle_tolerance_um] um on the south edge"
      pass_if [expr { $edge == "south" && $offset <= $clock_middle_tolerance_um }] "clock pin" $text
    }
  }
} else {
  item settings {
    check_settings [list [list tile_channel max $channel_max_um " um"] [list tile_halo max $spine_gap_max_um " um"] \
      [list sram_pair_gap min $sram_pair_gap_min_um " um"] [list sram_pin_channel min $sram_pin_channel_min_um " um"] \
      [list scan_max_chain max $chain_max_flops] [list scan_own_chains is $TOP_SCAN_CHAINS " (TOP_SCAN_CHAINS)"] \
      [list signal_layers layers $top_routing_layer(proj_top)] [list clock_layers layers $top_routing_layer(proj_top)]]
  }

  # Tiles and SRAMs by their index in the instance name (u_tile_T,
  # u_map_phi_L.u_sram), and other macros
  set tiles [dict create]
  set srams [dict create]
  set others {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    if { [regexp {^u_tile_([0-9]+)$} [$inst getName] -> index] } {
      dict set tiles $index $inst
    } elseif { [regexp {^u_map_(phi|eta)_([0-9]+)\.} [$inst getName] -> map lane] } {
      dict set srams $map$lane $inst
    } else {
      lappend others [$inst getName]
    }
  }

  # Tile T stands in column T mod COLUMNS, counted from the west
  item "tile placement" {
    set bad {}
    if { [dict size $tiles] != $TILES } { lappend bad "[dict size $tiles] tiles, TILES is $TILES" }
    set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
    foreach row {north south} orient [list $north_tile_orient $south_tile_orient] {
      set columns {}
      dict for {index inst} [row_tiles $row] {
        set box [$inst getBBox]
        if { [$inst getOrient] != $orient } { lappend bad "[$inst getName] [$inst getOrient], not $orient" }
        if { ($row == "north") != (([$box yMin] + [$box yMax]) / 2.0 > $middle) } {
          lappend bad "[$inst getName] not in the $row row"
        }
        if { ![$inst isPlaced] } { lappend bad "[$inst getName] unplaced" }
        lappend columns [list [$box xMin] $index]
      }
      set rank 0
      foreach entry [lsort -integer -index 0 $columns] {
        set index [lindex $entry 1]
        if { $index % $COLUMNS != $rank } { lappend bad "u_tile_$index in column $rank, not [expr { $index % $COLUMNS }]" }
        incr rank
      }
    }
    set text "[dict size $tiles] tiles; north row $north_tile_orient, south row $south_tile_orient, tile T in column T mod $COLUMNS"
    judge "tile placement" $text $bad
  }

  item "SRAM orientation" {
    set bad {}
    if { [dict size $srams] != 2 * $LANES } { lappend bad "[dict size $srams] map SRAMs, expected [expr { 2 * $LANES }]" }
    dict for {key inst} $srams {
      set orient $sram_orient([string range $key 0 2])
      if { [$inst getOrient] != $orient } { lappend bad "[$inst getName] [$inst getOrient], not $orient" }
      if { ![$inst isPlaced] } { lappend bad "[$inst getName] unplaced" }
    }
    if { $others != {} } { lappend bad "other macros: [some $others]" }
    judge "SRAM orientation" "[dict size $srams] map SRAMs; phi $sram_orient(phi), eta $sram_orient(eta)" $bad
  }

  # Edge to edge between neighbours in each row
  item channels {
    set widths {}
    set bad {}
    foreach row {north south} {
      set boxes [lsort -integer -index 0 [lmap inst [dict values [row_tiles $row]] {
        list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]
      }]]
      foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set width [um [expr { [lindex $east 0] - [lindex $west 1] }]]
        lappend widths $width
        if { $width > $channel_max_um || $width < 0 } { lappend bad "[lindex $west 2] to [lindex $east 2] [fmt $width] um" }
      }
    }
    if { $widths == {} } {
      result FAIL channels "no pair of neighbouring tiles"
    } else {
      judge channels "[llength $widths] channels, [fmt [lowest $widths]] to [fmt [highest $widths]] um, at most [fmt $channel_max_um] um" $bad
    }
  }

  # The spine's rows lie between the rows of tiles; each tile's spine edge
  # is at most spine_gap_max_um from them, and not over them
  item "spine gap" {
    set north_low [lmap inst [dict values [row_tiles north]] { [$inst getBBox] yMin }]
    set south_high [lmap inst [dict values [row_tiles south]] { [$inst getBBox] yMax }]
    if { $south_high == {} || $north_low == {} } { error "a row of tiles is missing" }
    set band_low [lowest $south_high]
    set band_high [highest $north_low]
    set spine_low {}
    set spine_high {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] >= $band_low && [$box yMax] <= $band_high } {
        lappend spine_low [$box yMin]
        lappend spine_high [$box yMax]
      }
    }
    if { $spine_low == {} } {
      result FAIL "spine gap" "no rows between the rows of tiles"
    } else {
      set spine_low [lowest $spine_low]
      set spine_high [highest $spine_high]
      set gaps {}
      set bad {}
      dict for {index inst} $tiles {
        set box [$inst getBBox]
        set gap [um [expr { $index < $ROW_TILES ? [$box yMin] - $spine_high : $spine_low - [$box yMax] }]]
        lappend gaps $gap
        if { $gap > $spine_gap_max_um || $gap < 0 } { lappend bad "[$inst getName] [fmt $gap] um" }
      }
      set text [format "spine rows y %.3f to %.3f um; tile gaps %.3f to %.3f um, at most %.3f um" \
        [um $spine_low] [um $spine_high] [lowest $gaps] [highest $gaps] $spine_gap_max_um]
      judge "spine gap" $text $bad
    }
  }

  # A pair is the phi and eta SRAM of one lane; spacing is edge to edge
  item "SRAM pairs" {
    set pairs {}
    for { set lane 0 } { $lane < $LANES } { incr lane } {
      if { ![dict exists $srams phi$lane] || ![dict exists $srams eta$lane] } { error "lane $lane lacks its phi or eta SRAM" }
      set phi [[dict get $srams phi$lane] getBBox]
      set eta [[dict get $srams eta$lane] getBBox]
      lappend pairs [list $lane [expr { min([$phi xMin], [$eta xMin]) }] [expr { min([$phi yMin], [$eta yMin]) }] \
        [expr { max([$phi xMax], [$eta xMax]) }] [expr { max([$phi yMax], [$eta yMax]) }]]
    }
    set gaps {}
    set bad {}
    foreach pair $pairs {
      set pairs [lrange $pairs 1 end]
      lassign $pair lane_a ax0 ay0 ax1 ay1
      foreach other $pairs {
        lassign $other lane_b bx0 by0 bx1 by1
        set gap [um [expr { max(max(0, $bx0 - $ax1, $ax0 - $bx1), max(0, $by0 - $ay1, $ay0 - $by1)) }]]
        lappend gaps $gap
        if { $gap < $sram_pair_gap_min_um } { lappend bad "lanes $lane_a and $lane_b [fmt $gap] um" }
      }
    }
    if { $gaps == {} } {
      result FAIL "SRAM pairs" "fewer than two SRAM pairs"
    } else {
      judge "SRAM pairs" "$LANES pairs, nearest [fmt [lowest $gaps]] um apart, at least [fmt $sram_pair_gap_min_um] um" $bad
    }
  }

  # At each SRAM's pin edge: a placement keep-out (blockage or halo) that
  # starts at the edge and spans it, and no macro or core edge, within the
  # channel
  item "SRAM pin channels" {
    set channels {}
    set bad {}
    dict for {key inst} $srams {
      set edge [pin_edge_of $inst]
      set keepout 0
      foreach blockage [$block getBlockages] {
        lassign [from_edge $inst $edge [$blockage getBBox]] near far overlap spans
        if { $spans && $near <= 0 && $far > 0 } { set keepout [expr { max($keepout, $far) }] }
      }
      # A halo's box holds its width on each side
      set halo [$inst getHalo]
      if { $halo != "NULL" } {
        set width [dict get [list west [$halo xMin] south [$halo yMin] east [$halo xMax] north [$halo yMax]] $edge]
        set keepout [expr { max($keepout, $width) }]
      }
      # Room to the core's boundary and to the nearest macro facing the edge
      lassign [from_edge $inst $edge $core] near free
      foreach other [$block getInsts] {
        if { $other == $inst || ![[$other getMaster] isBlock] } { continue }
        lassign [from_edge $inst $edge [$other getBBox]] gap far overlap
        if { $overlap > 0 && $gap >= 0 } { set free [expr { min($free, $gap) }] }
      }
      set channel [um [expr { min($free, $keepout) }]]
      lappend channels $channel
      if { $channel < $sram_pin_channel_min_um } {
        lappend bad "[$inst getName] ($edge pins) [fmt $channel] um (kept out [fmt [um $keepout]], free [fmt [um $free]])"
      }
    }
    if { $channels == {} } {
      result FAIL "SRAM pin channels" "no SRAMs"
    } else {
      set text "[llength $channels] pin edges, narrowest kept-out channel [fmt [lowest $channels]] um, at least [fmt $sram_pin_channel_min_um] um"
      judge "SRAM pin channels" $text $bad
    }
  }

  # Lanes, clock, reset, status and the top's own scan ports enter at the
  # west edge; the link and scan chains of tile T at its outer edge, within
  # its column (Specification, section Pins)
  set tile_chain_bits [expr { $TILES * $TILE_SCAN_CHAINS }]
  item "pin sides" {
    set counts [dict create]
    set bad {}
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set base [base_name $name]
      set bit [bit_index $name]
      set tile ""
      if { $base == "scan_in" || $base == "scan_out" } {
        if { $bit >= 0 && $bit < $tile_chain_bits } {
          set tile [expr { $bit / $TILE_SCAN_CHAINS }]
        } elseif { $bit < $tile_chain_bits || $bit >= $tile_chain_bits + $TOP_SCAN_CHAINS } {
          lappend bad "$name: no chain of that number"
          continue
        }
      } elseif { ![regexp {^lnk([0-9]+)_} $base -> tile] && ![regexp {^(trk[0-9]+_.*|clk|rst_n|stat_err|scan_en)$} $base] } {
        lappend bad "$name: no side planned"
        continue
      }
      lassign [port_place $bterm] edge
      set expected west
      if { $tile != "" } {
        if { ![dict exists $tiles $tile] } {
          lappend bad "$name: no tile $tile"
          continue
        }
        set inst [dict get $tiles $tile]
        set box [$inst getBBox]
        set expected [expr { $tile < $ROW_TILES ? "north" : "south" }]
        lassign [port_center $bterm] x
        if { $x < [$box xMin] || $x > [$box xMax] } {
          lappend bad "$name at x [fmt [um $x]] um, outside the column of [$inst getName]"
        }
      }
      place_port $name $edge $expected
    }
    judge "pin sides" "pins by edge: [pairs_text $counts]" $bad
  }
}

# Tile pins lie on the tile's pin layer. A top pin's layer crosses its edge:
# horizontal on the west and east edges, vertical on the north and south
# edges (Specification, section Pins).
item "pin layers" {
  set counts [dict create]
  set bad {}
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    lassign [port_place $bterm] edge layers
    foreach layer $layers { dict incr counts $layer }
    if { $level == "proj_tile" } {
      if { $layers != [list $tile_pin_layer] } { lappend bad "$name on [join $layers /]" }
      continue
    }
    set direction [expr { $edge == "west" || $edge == "east" ? "HORIZONTAL" : "VERTICAL" }]
    foreach layer $layers {
      set tech_layer [$tech findLayer $layer]
      if { $tech_layer == "NULL" || [$tech_layer getDirection] != $direction } { lappend bad "$name on $layer at the $edge edge" }
    }
  }
  set text "pins by layer: [pairs_text $counts]"
  judge "pin layers" [expr { $level == "proj_tile" ? "$text; all on $tile_pin_layer" : $text }] $bad
}

# Each port's net meets one cell, which stands in the band of rows at the
# port's edge; an input that drives nothing has no cell to judge
if { $level == "proj_top" } {
  item "port buffers" {
    set band [ord::microns_to_dbu $port_band_um]
    set placed 0
    set unloaded {}
    set bad {}
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set net [$bterm getNet]
      set iterms [expr { $net == "NULL" ? {} : [$net getITerms] }]
      if { $iterms == {} } {
        if { [$bterm getIoType] == "INPUT" } { lappend unloaded $name } else { lappend bad "$name: output driven by nothing" }
        continue
      }
      if { [llength $iterms] > 1 } {
        lappend bad "$name: net meets [llength $iterms] pins"
        continue
      }
      set inst [[lindex $iterms 0] getInst]
      if { [[$inst getMaster] isBlock] } {
        lappend bad "$name meets [$inst getName] directly"
        continue
      }
      set box [$inst getBBox]
      lassign [port_place $bterm] edge
      switch $edge {
        north { set inside [expr { [$box yMin] >= [$core yMax] - $band }] }
        south { set inside [expr { [$box yMax] <= [$core yMin] + $band }] }
        west { set inside [expr { [$box xMax] <= [$core xMin] + $band }] }
        east { set inside [expr { [$box xMin] >= [$core xMax] - $band }] }
        default { set inside 0 }
      }
      if { [$inst isPlaced] && $inside } {
        incr placed
      } else {
        set where [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        lappend bad "$name: [$inst getName] at $where, outside the $edge band"
      }
    }
    set text "$placed ports meet one cell within [fmt $port_band_um] um of the core edge at their pin"
    if { $unloaded != {} } { append text "; [llength $unloaded] inputs drive nothing ([some $unloaded 2])" }
    if { $placed == 0 } {
      result FAIL "port buffers" "$text; no port buffer found"
    } else {
      judge "port buffers" $text $bad
    }
  }
}

# Routing layers kept in the database by the placement stage
item "routing layers" {
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  set allowed $top_routing_layer($level)
  if { $high <= 0 } {
    result FAIL "routing layers" "the database keeps no routing layers"
  } else {
    set text "signals on [[$tech findRoutingLayer $low] getName] to [[$tech findRoutingLayer $high] getName] in the database, at most $allowed"
    pass_if [expr { $high <= [layer_level $allowed] }] "routing layers" $text
  }
}

# Chains from scan_in[k] to scan_out[k]: the tile's are all its scan_in
# bits, the top's own are the last TOP_SCAN_CHAINS bits
item "scan chains" {
  set first [expr { $level == "proj_top" ? $tile_chain_bits : 0 }]
  set count [expr { $level == "proj_top" ? $TOP_SCAN_CHAINS : $TILE_SCAN_CHAINS }]
  set inputs [expr { $level == "proj_top" ? $count :
    [llength [lsearch -all -glob [lmap bterm [signal_ports] { $bterm getName }] {scan_in\[*\]}]] }]
  if { $inputs != $count } {
    result FAIL "scan chains" "$inputs scan_in bits, but TILE_SCAN_CHAINS is $TILE_SCAN_CHAINS"
  } else {
    set lengths {}
    set errors {}
    for { set bit $first } { $bit < $first + $count } { incr bit } {
      lassign [follow_chain "scan_in\[$bit\]" "scan_out\[$bit\]" $bit] flops error
      lappend lengths "$bit: $flops"
      if { $error != "" } {
        lappend errors "chain $bit: $error"
      } elseif { $flops == 0 || $flops > $chain_max_flops } {
        lappend errors "chain $bit holds [expr { $flops == 0 ? "no flop" : "$flops flops" }]"
      }
    }
    judge "scan chains" "$count chains, flops [join $lengths {, }], at most $chain_max_flops each" $errors "" 3
  }
}

# Every flop of the level's own cells is a scan flop on a chain, and every
# latch a lock-up latch on one; clock gates are counted only
item "scan flops" {
  set scan 0
  set gates 0
  set off {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] } { continue }
    set on_chain [info exists chain_of([$inst getId])]
    if { [regexp {^ICG} [$master getName]] } {
      incr gates
    } elseif { [is_scan_flop $master] } {
      incr scan
      if { !$on_chain } { lappend off [$inst getName] }
    } elseif { ![regexp $latch_cells [$master getName]] } {
      lappend plain "[$inst getName] ([$master getName])"
    } elseif { !$on_chain } {
      lappend off "[$inst getName] (latch)"
    }
  }
  set text "$scan scan flops, [expr { $scan - [llength $off] }] on a chain; non-scan flops: [llength $plain]; clock gates, not judged: $gates"
  if { $scan == 0 } {
    judge "scan flops" $text {"no scan flop found"} ""
  } else {
    judge "scan flops" $text [concat $plain $off] "off the chains: "
  }
}

# Chains 2T and 2T + 1 pass from their ports to tile T's scan pins and
# back, through repeaters only
if { $level == "proj_top" } {
  item "tile chains" {
    set bad {}
    set joined 0
    dict for {tile inst} $tiles {
      for { set chain 0 } { $chain < $TILE_SCAN_CHAINS } { incr chain } {
        set bit [expr { $tile * $TILE_SCAN_CHAINS + $chain }]
        set port [$block findBTerm "scan_in\[$bit\]"]
        set iterm [$inst findITerm "scan_out\[$chain\]"]
        set reached_in [expr { $port == "NULL" ? "nothing" : [reach_text [scan_reach [$port getNet]]] }]
        set reached_out [expr { $iterm == "NULL" ? "nothing" : [reach_text [scan_reach [$iterm getNet]]] }]
        set expected_in "[$inst getName]/scan_in\[$chain\]"
        set expected_out "port scan_out\[$bit\]"
        if { $reached_in != $expected_in } {
          lappend bad "scan_in\[$bit\] reaches $reached_in, not $expected_in"
        } elseif { $reached_out != $expected_out } {
          lappend bad "[$inst getName]/scan_out\[$chain\] reaches $reached_out, not $expected_out"
        } else {
          incr joined
        }
      }
    }
    if { $tiles == {} } { lappend bad "no tiles found" }
    judge "tile chains" "$joined of $tile_chain_bits tile chains joined port to tile pin and back" $bad
  }
}

# SE of every scan flop, and scan_en of every tile, comes from the scan
# enable port through repeaters
item "scan enable" {
  set bterm [$block findBTerm scan_en]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    result FAIL "scan enable" "no net on port scan_en"
    set macros {}
  } else {
    set macros {}
    set reached [dict create]
    foreach load [loads_through [$bterm getNet]] {
      lassign $load kind inst pin
      if { $kind != "pin" } { continue }
      if { [[$inst getMaster] isBlock] } {
        lappend macros "[$inst getName]/$pin"
      } elseif { [is_scan_flop [$inst getMaster]] && $pin == "SE" } {
        dict set reached [$inst getId] 1
      }
    }
    set scan_flops [lmap inst [$block getInsts] {
      expr { ![[$inst getMaster] isBlock] && [is_scan_flop [$inst getMaster]] ? $inst : [continue] }
    }]
    set missing [lmap inst $scan_flops { expr { [dict exists $reached [$inst getId]] ? [continue] : [$inst getName] } }]
    set scan [llength $scan_flops]
    set text "[expr { $scan - [llength $missing] }] of $scan scan flops take SE from scan_en"
    if { $scan == 0 } {
      judge "scan enable" $text {"no scan flop found"} ""
    } else {
      judge "scan enable" $text $missing "not: "
    }
  }
  if { $level == "proj_top" } {
    set missing [lmap inst [dict values $tiles] { expr { "[$inst getName]/scan_en" in $macros ? [continue] : [$inst getName] } }]
    if { $tiles == {} } { lappend missing "no tiles found" }
    judge "tile scan enable" "[expr { [dict size $tiles] - [llength $missing] }] of [dict size $tiles] tiles take scan_en from the port" $missing
  }
}

if { $failures > 0 } {
  puts "check_floorplan $level: FAIL, $failures of $items items"
  exit 1
}
puts "check_floorplan $level: PASS, $items items"
