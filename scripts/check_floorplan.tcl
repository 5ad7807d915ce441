# Floorplan and scan check
#
# Reads a placed database (CHECK_DB) of the level CHECK_LEVEL (proj_tile or
# proj_top), the level's flow settings and the constants of proj_pkg. Checks
# utilisation, channels and keep-outs, pin sides and layers, macro
# orientation, scan chains, routing layers and the clock pin against the
# targets below. Writes nothing: prints one line for each item with its
# figure and PASS or FAIL, and exits 1 if any item fails or can't be read.

set root [file normalize [file join [file dirname [info script]] ..]]

# Targets: tile utilisation, cells and taps over the core without fill
# (Requirements, item 5; Design review, DR7); flops a chain (Specification,
# section Modes and scan); the tile's pin layer and its clock pin's distance
# from the middle of the spine edge (Specification, section Pins)
set utilisation_target_pct 52.0
set utilisation_tolerance_pct 1.0
set chain_max_flops 3000
set tile_pin_layer M5
set clock_middle_tolerance_um 2.0
# Highest routing layer of each level (Requirements, item 6)
array set top_routing_layer {proj_tile M5 proj_top M7}
# Channels between tiles (Requirements, item 5); tile rows against the spine,
# SRAM pairs and SRAM pin channels; north tiles R0 and south tiles MX, phi
# SRAMs R0 with pins west and eta SRAMs MY with pins east (Specification,
# sections Die and rows and Spine)
set channel_max_um 12.0
set spine_gap_max_um 2.0
set sram_pair_gap_min_um 40.0
set sram_pin_channel_min_um 5.0
set north_tile_orient R0
set south_tile_orient MX
array set sram_orient {phi R0 eta MY}
# Port-buffer bands about 10 um deep (Specification, section Port-buffer
# bands), and half a micron for a band snapped to whole rows
set port_band_um 10.5

# Results

set items 0
set failures 0
proc result { status item text } {
  incr ::items
  if { $status != "PASS" } { set status FAIL; incr ::failures }
  puts [format "%-4s  %-20s %s" $status $item $text]
}
proc pass_if { ok item text } { result [expr { $ok ? "PASS" : "FAIL" }] $item $text }

# At most a few names, with the count of the rest
proc some { names { count 4 } } {
  set shown [lrange $names 0 [expr { $count - 1 }]]
  if { [llength $names] > $count } { lappend shown "and [expr { [llength $names] - $count }] more" }
  return [join $shown ", "]
}

# Pass an item with nothing bad, else fail it and name a few after a label,
# which may hold their count as %d
proc judge { item text bad { label "%d failing: " } { count 4 } } {
  if { $bad == {} } { return [result PASS $item $text] }
  result FAIL $item "$text; [format $label [llength $bad]][some $bad $count]"
}

# Run an item with an empty list bad; it may end early with return, and an
# error fails it
proc item { name body } {
  uplevel 1 { set bad {} }
  if { [catch { uplevel 1 $body } message] ni {0 2} } { result FAIL $name "could not be judged: $message" }
}

# Fail the whole check before any item
proc stop { item text } { result FAIL $item $text; exit 1 }

proc um { dbu } { return [ord::dbu_to_microns $dbu] }
proc fmt { value } { return [format %.3f $value] }
proc lowest { values } { return [tcl::mathfunc::min {*}$values] }
proc highest { values } { return [tcl::mathfunc::max {*}$values] }
proc pairs_text { pairs } { return [join [lmap {name value} $pairs { list $name $value }] ", "] }
proc read_text { path } { set file [open $path]; set text [read $file]; close $file; return $text }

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
set tile_chain_bits [expr { $TILES * $TILE_SCAN_CHAINS }]

proc layer_level { name } {
  set layer [$::tech findLayer $name]
  if { $layer == "NULL" || [$layer getRoutingLevel] == 0 } { error "no routing layer $name" }
  return [$layer getRoutingLevel]
}

# Hold the level's plain settings (set NAME VALUE) to rules {NAME TEST LIMIT
# UNIT}: TEST max, min, is, range (LIMIT {LOW HIGH}) or layers (a range such
# as M2-M5 whose highest layer is at most LIMIT). An expression or a missing
# setting can't be judged.
proc check_settings { rules } {
  set file $::settings_file($::level)
  foreach rule $rules { dict set names [lindex $rule 0] 1 }
  set values [dict create]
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
    set fault [switch $test {
      max { expr { $value > $limit ? "over $limit$unit" : "" } }
      min { expr { $value < $limit ? "under $limit$unit" : "" } }
      is { expr { $value != $limit ? "not $limit$unit" : "" } }
      range { expr { $value < $low || $value > $high ? "not $low to $high" : "" } }
      layers {
        if { ![regexp {^(M[0-9]+)-(M[0-9]+)$} $value -> low high] } { error "layer range $value is not LOW-HIGH" }
        expr { [layer_level $high] > [layer_level $limit] ? "above $limit" : "" }
      }
    }]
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

# Die edge of a port's shapes (south, north, west or east; inside if one
# doesn't touch the boundary, mixed if they differ) and their layers
proc port_place { bterm } {
  set edges {}
  set layers {}
  foreach box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] {
    set layer [$box getTechLayer]
    lappend layers [expr { $layer == "NULL" ? "none" : [$layer getName] }]
    lappend edges [expr { [$box yMin] <= [$::die yMin] ? "south" : [$box yMax] >= [$::die yMax] ? "north" :
      [$box xMin] <= [$::die xMin] ? "west" : [$box xMax] >= [$::die xMax] ? "east" : "inside" }]
  }
  set edges [lsort -unique $edges]
  return [list [expr { $edges == {} ? "unplaced" : [llength $edges] > 1 ? "mixed" : $edges }] [lsort -unique $layers]]
}

# x in dbu of the centre of a port's first shape
proc port_x { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc base_name { name } { regsub {\[[0-9]+\]$} $name {} base; return $base }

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

# Loads that a net reaches through repeaters, and through lock-up latches if
# through_latches is set: {pin INST PIN} for each other input pin, {port
# NAME} for each output port and {latch INST} for each latch passed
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
      set latch [expr { $through_latches && [regexp $::latch_cells $cell] && $pin == "D" }]
      if { $latch } { lappend loads [list latch $inst] }
      if { $latch || [regexp $::repeater_cells $cell] } {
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
    if { $kind == "port" } { return [list $flops [expr { $inst == $output ? "" : "ends at port $inst, not $output" }]] }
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

# Edge of a macro nearest the centre of its signal pins' shapes
proc pin_edge_of { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } { continue }
    set pin [$iterm getBBox]
    lappend xs [expr { ([$pin xMin] + [$pin xMax]) / 2.0 }]
    lappend ys [expr { ([$pin yMin] + [$pin yMax]) / 2.0 }]
  }
  if { $xs == {} } { error "[$inst getName] has no signal pins" }
  set x [expr { [tcl::mathop::+ 0.0 {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ 0.0 {*}$ys] / [llength $ys] }]
  set box [$inst getBBox]
  set distances [list [list west [expr { $x - [$box xMin] }]] [list east [expr { [$box xMax] - $x }]] \
    [list south [expr { $y - [$box yMin] }]] [list north [expr { [$box yMax] - $y }]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

# A box seen from a macro's edge: {depth beyond the edge to the box's near
# side, depth to its far side, overlap along the edge, whether it spans the
# whole edge}
proc from_edge { inst edge box } {
  set own [$inst getBBox]
  set along [expr { $edge == "west" || $edge == "east" ? "y" : "x" }]
  set overlap [expr { min([$own ${along}Max], [$box ${along}Max]) - max([$own ${along}Min], [$box ${along}Min]) }]
  set spans [expr { [$box ${along}Min] <= [$own ${along}Min] && [$box ${along}Max] >= [$own ${along}Max] }]
  set depths [dict get [list \
    west [list [expr { [$own xMin] - [$box xMax] }] [expr { [$own xMin] - [$box xMin] }]] \
    east [list [expr { [$box xMin] - [$own xMax] }] [expr { [$box xMax] - [$own xMax] }]] \
    south [list [expr { [$own yMin] - [$box yMax] }] [expr { [$own yMin] - [$box yMin] }]] \
    north [list [expr { [$box yMin] - [$own yMax] }] [expr { [$box yMax] - [$own yMax] }]]] $edge]
  return [list {*}$depths $overlap $spans]
}

# Items of the tile

if { $level == "proj_tile" } {
  item settings {
    set range [list [expr { ($utilisation_target_pct - $utilisation_tolerance_pct) / 100 }] \
      [expr { ($utilisation_target_pct + $utilisation_tolerance_pct) / 100 }]]
    check_settings [list [list target_utilisation range $range] [list scan_max_chain max $chain_max_flops] \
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
      if { [$master getType] == "CORE_SPACER" } { continue }
      if { ![$inst isPlaced] } { incr unplaced }
      set kind [expr { [$master getType] == "CORE_WELLTAP" ? "taps" : "cells" }]
      dict set area $kind [expr { [dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]] }]
      dict incr count $kind
    }
    set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
    if { [dict get $count cells] == 0 || $core_area <= 0 } {
      result FAIL utilisation "[dict get $count cells] cells in a core of [fmt $core_area] um2"
      return
    }
    set utilisation [expr { 100 * ([dict get $area cells] + [dict get $area taps]) / $core_area }]
    set low [expr { $utilisation_target_pct - $utilisation_tolerance_pct }]
    set high [expr { $utilisation_target_pct + $utilisation_tolerance_pct }]
    set text [format "%.2f%% (%d cells %.1f um2, %d taps %.1f um2, core %.3f x %.3f um), limit %.1f to %.1f%%" \
      $utilisation [dict get $count cells] [dict get $area cells] [dict get $count taps] [dict get $area taps] \
      [um [$core dx]] [um [$core dy]] $low $high]
    if { $unplaced > 0 } { append text "; $unplaced cells unplaced" }
    pass_if [expr { $unplaced == 0 && $utilisation >= $low && $utilisation <= $high }] utilisation $text
  }

  # The spine edge is south and the outer edge north, since the tile stands
  # R0 in the north row and MX in the south row
  item "pin sides" {
    set counts [dict create south 0 north 0]
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set base [base_name $name]
      set expected [expr { [regexp {^(bus_.*|tile_id|rst_n|scan_en|clk)$} $base] ? "south" :
        [regexp {^(lnk_.*|scan_in|scan_out)$} $base] ? "north" : "" }]
      lassign [port_place $bterm] edge
      if { $expected == "" } {
        lappend bad "$name (no side planned, on $edge)"
      } elseif { $edge != $expected } {
        lappend bad "$name on $edge, not $expected"
      } else {
        dict incr counts $edge
      }
    }
    set text "[dict get $counts south] pins on the south (spine) edge, [dict get $counts north] on the north (outer) edge"
    judge "pin sides" $text $bad
  }

  item "clock pin" {
    set bterm [$block findBTerm clk]
    if { $bterm == "NULL" || [$bterm getBPins] == {} } { result FAIL "clock pin" "no placed pin clk"; return }
    lassign [port_place $bterm] edge
    set offset [um [expr { abs([port_x $bterm] - ([$die xMin] + [$die xMax]) / 2) }]]
    pass_if [expr { $edge == "south" && $offset <= $clock_middle_tolerance_um }] "clock pin" \
      "clk [fmt $offset] um from the middle of the $edge edge, at most [fmt $clock_middle_tolerance_um] um on the south edge"
  }
}

# Items of the top's macros and pins

if { $level == "proj_top" } {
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
      foreach index [lmap entry [lsort -integer -index 0 $columns] { lindex $entry 1 }] {
        if { $index % $COLUMNS != $rank } { lappend bad "u_tile_$index in column $rank, not [expr { $index % $COLUMNS }]" }
        incr rank
      }
    }
    judge "tile placement" "[dict size $tiles] tiles; north row $north_tile_orient, south row $south_tile_orient,\
      tile T in column T mod $COLUMNS" $bad
  }

  item "SRAM orientation" {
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
    if { $widths == {} } { result FAIL channels "no pair of neighbouring tiles"; return }
    judge channels "[llength $widths] channels, [fmt [lowest $widths]] to [fmt [highest $widths]] um,\
      at most [fmt $channel_max_um] um" $bad
  }

  # The spine's rows lie between the rows of tiles; each tile's spine edge is
  # at most spine_gap_max_um from them, and not over them
  item "spine gap" {
    set north_low [lmap inst [dict values [row_tiles north]] { [$inst getBBox] yMin }]
    set south_high [lmap inst [dict values [row_tiles south]] { [$inst getBBox] yMax }]
    if { $south_high == {} || $north_low == {} } { error "a row of tiles is missing" }
    set spine {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] >= [lowest $south_high] && [$box yMax] <= [highest $north_low] } {
        lappend spine [$box yMin] [$box yMax]
      }
    }
    if { $spine == {} } { result FAIL "spine gap" "no rows between the rows of tiles"; return }
    set gaps {}
    dict for {index inst} $tiles {
      set box [$inst getBBox]
      set gap [um [expr { $index < $ROW_TILES ? [$box yMin] - [highest $spine] : [lowest $spine] - [$box yMax] }]]
      lappend gaps $gap
      if { $gap > $spine_gap_max_um || $gap < 0 } { lappend bad "[$inst getName] [fmt $gap] um" }
    }
    judge "spine gap" [format "spine rows y %.3f to %.3f um; tile gaps %.3f to %.3f um, at most %.3f um" \
      [um [lowest $spine]] [um [highest $spine]] [lowest $gaps] [highest $gaps] $spine_gap_max_um] $bad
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
    if { $gaps == {} } { result FAIL "SRAM pairs" "fewer than two SRAM pairs"; return }
    judge "SRAM pairs" "$LANES pairs, nearest [fmt [lowest $gaps]] um apart, at least [fmt $sram_pair_gap_min_um] um" $bad
  }

  # At each SRAM's pin edge: a placement keep-out (blockage or halo, whose box
  # holds its width on each side) that starts at the edge and spans it, and
  # no macro or core edge, within the channel
  item "SRAM pin channels" {
    set channels {}
    dict for {key inst} $srams {
      set edge [pin_edge_of $inst]
      set keepout 0
      foreach blockage [$block getBlockages] {
        lassign [from_edge $inst $edge [$blockage getBBox]] near far overlap spans
        if { $spans && $near <= 0 && $far > 0 } { set keepout [expr { max($keepout, $far) }] }
      }
      set halo [$inst getHalo]
      if { $halo != "NULL" } {
        set width [dict get [list west [$halo xMin] south [$halo yMin] east [$halo xMax] north [$halo yMax]] $edge]
        set keepout [expr { max($keepout, $width) }]
      }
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
    if { $channels == {} } { result FAIL "SRAM pin channels" "no SRAMs"; return }
    judge "SRAM pin channels" "[llength $channels] pin edges, narrowest kept-out channel [fmt [lowest $channels]] um,\
      at least [fmt $sram_pin_channel_min_um] um" $bad
  }

  # Lanes, clock, reset, status and the top's own scan ports enter at the
  # west edge; the link and scan chains of tile T at its outer edge, within
  # its column (Specification, section Pins)
  item "pin sides" {
    set counts [dict create]
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set base [base_name $name]
      set bit [expr { [regexp {\[([0-9]+)\]$} $name -> index] ? $index : -1 }]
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
        if { ![dict exists $tiles $tile] } { lappend bad "$name: no tile $tile"; continue }
        set inst [dict get $tiles $tile]
        set expected [expr { $tile < $ROW_TILES ? "north" : "south" }]
        set x [port_x $bterm]
        if { $x < [[$inst getBBox] xMin] || $x > [[$inst getBBox] xMax] } {
          lappend bad "$name at x [fmt [um $x]] um, outside the column of [$inst getName]"
        }
      }
      if { $edge != $expected } { lappend bad "$name on $edge, not $expected" } else { dict incr counts $edge }
    }
    judge "pin sides" "pins by edge: [pairs_text $counts]" $bad
  }
}

# Items of both levels

# Tile pins lie on the tile's pin layer. A top pin's layer crosses its edge:
# horizontal on the west and east edges, vertical on the north and south
# edges (Specification, section Pins).
item "pin layers" {
  set counts [dict create]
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
      if { $tech_layer == "NULL" || [$tech_layer getDirection] != $direction } {
        lappend bad "$name on $layer at the $edge edge"
      }
    }
  }
  set text "pins by layer: [pairs_text $counts]"
  judge "pin layers" [expr { $level == "proj_tile" ? "$text; all on $tile_pin_layer" : $text }] $bad
}

# Each top port's net meets one cell, which stands in the band of rows at
# the port's edge; an input that drives nothing has no cell to judge
if { $level == "proj_top" } {
  item "port buffers" {
    set band [ord::microns_to_dbu $port_band_um]
    set placed 0
    set unloaded {}
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set net [$bterm getNet]
      set iterms [expr { $net == "NULL" ? {} : [$net getITerms] }]
      if { $iterms == {} } {
        if { [$bterm getIoType] == "INPUT" } { lappend unloaded $name } else { lappend bad "$name: output driven by nothing" }
        continue
      }
      if { [llength $iterms] > 1 } { lappend bad "$name: net meets [llength $iterms] pins"; continue }
      set inst [[lindex $iterms 0] getInst]
      if { [[$inst getMaster] isBlock] } { lappend bad "$name meets [$inst getName] directly"; continue }
      set box [$inst getBBox]
      lassign [port_place $bterm] edge
      set inside [switch $edge {
        north { expr { [$box yMin] >= [$core yMax] - $band } }
        south { expr { [$box yMax] <= [$core yMin] + $band } }
        west { expr { [$box xMax] <= [$core xMin] + $band } }
        east { expr { [$box xMin] >= [$core xMax] - $band } }
        default { expr 0 }
      }]
      if { [$inst isPlaced] && $inside } { incr placed; continue }
      set where [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      lappend bad "$name: [$inst getName] at $where, outside the $edge band"
    }
    set text "$placed ports meet one cell within [fmt $port_band_um] um of the core edge at their pin"
    if { $unloaded != {} } { append text "; [llength $unloaded] inputs drive nothing ([some $unloaded 2])" }
    if { $placed == 0 } { result FAIL "port buffers" "$text; no port buffer found"; return }
    judge "port buffers" $text $bad
  }
}

# Routing layers kept in the database by the placement stage
item "routing layers" {
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  set allowed $top_routing_layer($level)
  if { $high <= 0 } { result FAIL "routing layers" "the database keeps no routing layers"; return }
  pass_if [expr { $high <= [layer_level $allowed] }] "routing layers" "signals on [[$tech findRoutingLayer $low] getName]\
    to [[$tech findRoutingLayer $high] getName] in the database, at most $allowed"
}

# Chains from scan_in[k] to scan_out[k]: the tile's are all its scan_in bits,
# the top's own are the last TOP_SCAN_CHAINS bits
item "scan chains" {
  set first [expr { $level == "proj_top" ? $tile_chain_bits : 0 }]
  set count [expr { $level == "proj_top" ? $TOP_SCAN_CHAINS : $TILE_SCAN_CHAINS }]
  set inputs [expr { $level == "proj_top" ? $count :
    [llength [lsearch -all -glob [lmap bterm [signal_ports] { $bterm getName }] {scan_in\[*\]}]] }]
  if { $inputs != $count } {
    result FAIL "scan chains" "$inputs scan_in bits, but TILE_SCAN_CHAINS is $TILE_SCAN_CHAINS"
    return
  }
  set lengths {}
  for { set bit $first } { $bit < $first + $count } { incr bit } {
    lassign [follow_chain "scan_in\[$bit\]" "scan_out\[$bit\]" $bit] flops error
    lappend lengths "$bit: $flops"
    if { $error != "" } {
      lappend bad "chain $bit: $error"
    } elseif { $flops == 0 || $flops > $chain_max_flops } {
      lappend bad "chain $bit holds [expr { $flops == 0 ? "no flop" : "$flops flops" }]"
    }
  }
  judge "scan chains" "$count chains, flops [join $lengths {, }], at most $chain_max_flops each" $bad "" 3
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
  set text "$scan scan flops, [expr { $scan - [llength $off] }] on a chain; non-scan flops: [llength $plain];\
    clock gates, judged under scan enable: $gates"
  if { $scan == 0 } { judge "scan flops" $text {"no scan flop found"} ""; return }
  judge "scan flops" $text [concat $plain $off] "off the chains: "
}

# Chains 2T and 2T + 1 pass from their ports to tile T's scan pins and back,
# through repeaters only
if { $level == "proj_top" } {
  item "tile chains" {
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

# SE of every scan flop and every clock gate, and scan_en of every tile,
# comes from the scan enable port through repeaters: a gate whose SE is
# tied low stays shut in shift unless its enable is high
item "scan enable" {
  set bterm [$block findBTerm scan_en]
  set reached [dict create]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    result FAIL "scan enable" "no net on port scan_en"
  } else {
    foreach load [loads_through [$bterm getNet]] {
      lassign $load kind inst pin
      if { $kind == "pin" } { dict set reached "[$inst getName]/$pin" 1 }
    }
    set flops [lmap inst [$block getInsts] {
      expr { ![[$inst getMaster] isBlock] && [is_scan_flop [$inst getMaster]] ? [$inst getName] : [continue] }
    }]
    set gates [lmap inst [$block getInsts] { expr { [regexp {^ICG} [[$inst getMaster] getName]] ? [$inst getName] : [continue] } }]
    set missing [lmap name [concat $flops $gates] { expr { [dict exists $reached $name/SE] ? [continue] : $name } }]
    set text "[expr { [llength $flops] + [llength $gates] - [llength $missing] }] of [expr { [llength $flops] + [llength $gates] }]\
      SE pins ([llength $flops] scan flops, [llength $gates] clock gates) take scan_en"
    if { $flops == {} } { judge "scan enable" $text {"no scan flop found"} "" } else { judge "scan enable" $text $missing "not: " }
  }
  if { $level == "proj_top" } {
    set missing [lmap inst [dict values $tiles] {
      expr { [dict exists $reached "[$inst getName]/scan_en"] ? [continue] : [$inst getName] }
    }]
    if { $tiles == {} } { lappend missing "no tiles found" }
    judge "tile scan enable" "[expr { [dict size $tiles] - [llength $missing] }] of [dict size $tiles] tiles\
      take scan_en from the port" $missing
  }
}

if { $failures > 0 } {
  puts "check_floorplan $level: FAIL, $failures of $items items"
  exit 1
}
puts "check_floorplan $level: PASS, $items items"
