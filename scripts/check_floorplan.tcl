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
  global items failures
  incr items
  if { $status != "PASS" } {
    set status FAIL
    incr failures
  }
  puts [format "%-4s  %-20s %s" $status $item $text]
}

# At most a few names, with the count of the rest
proc some { names { count 4 } } {
  set shown [lrange $names 0 [expr { $count - 1 }]]
  if { [llength $names] > $count } { lappend shown "and [expr { [llength $names] - $count }] more" }
  return [join $shown ", "]
}

# Pass an item with no faults found, else fail it and name a few
proc judge { item text bad } {
  if { [llength $bad] == 0 } {
    result PASS $item $text
  } else {
    result FAIL $item "$text; [llength $bad] failing: [some $bad]"
  }
}

# Run an item; an error in it fails that item
proc item { name body } {
  if { [catch { uplevel 1 $body } message] } { result FAIL $name "could not be judged: $message" }
}

# Fail the whole check before any item
proc stop { item text } {
  puts [format "FAIL  %-20s %s" $item $text]
  exit 1
}

proc um { dbu } { return [ord::dbu_to_microns $dbu] }

proc fmt { value } { return [format %.3f $value] }

proc lowest { values } { return [tcl::mathfunc::min {*}$values] }

proc highest { values } { return [tcl::mathfunc::max {*}$values] }

# Count integers from first
proc numbers { first count } {
  set values {}
  for { set value $first } { $value < $first + $count } { incr value } {
    lappend values $value
  }
  return $values
}

# Pairs of a dictionary as "name value, ..."
proc pairs_text { pairs } { return [join [lmap {name value} $pairs { list $name $value }] ", "] }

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
set die [$block getDieArea]
set core [$block getCoreArea]

# Plain integer constants of the package
proc package_constants { names } {
  global root
  set file [open $root/rtl/common/proj_pkg.sv]
  set text [read $file]
  close $file
  set values [dict create]
  foreach name $names {
    if { ![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\[0-9\]+)\\s*;" $text -> value] } {
      error "no integer constant $name in proj_pkg.sv"
    }
    dict set values $name $value
  }
  return $values
}

# Plain values of the level's settings (set NAME VALUE); an expression or a
# missing setting can't be judged
proc level_settings { names } {
  global root settings_file level
  set file [open $root/$settings_file($level)]
  set lines [split [read $file] "\n"]
  close $file
  set values [dict create]
  foreach line $lines {
    if { [regexp {^\s*set\s+(\w+)\s+(\S+)\s*$} $line -> name value] && [lsearch -exact $names $name] >= 0 } {
      if { [regexp {[][$]} $value] } { error "setting $name is not a plain value: $value" }
      dict set values $name $value
    }
  }
  foreach name $names {
    if { ![dict exists $values $name] } { error "no setting $name in $settings_file($level)" }
  }
  return $values
}

proc layer_level { name } {
  set layer [[ord::get_db_tech] findLayer $name]
  if { $layer == "NULL" || [$layer getRoutingLevel] == 0 } { error "no routing layer $name" }
  return [$layer getRoutingLevel]
}

# Hold the level's settings to their targets. Each rule is {NAME TEST
# LIMIT UNIT}: TEST max, min or is, range with LIMIT {LOW HIGH}, or layers
# for a layer range (such as M2-M5) whose highest layer is at most LIMIT.
proc check_settings { rules } {
  set values [level_settings [lmap rule $rules { lindex $rule 0 }]]
  set bad {}
  foreach rule $rules {
    lassign $rule name test limit unit
    set value [dict get $values $name]
    switch $test {
      max { set fault [expr { $value > $limit ? "over $limit$unit" : "" }] }
      min { set fault [expr { $value < $limit ? "under $limit$unit" : "" }] }
      is { set fault [expr { $value != $limit ? "not $limit$unit" : "" }] }
      range {
        lassign $limit low high
        set fault [expr { $value < $low || $value > $high ? "not $low to $high" : "" }]
      }
      layers {
        if { ![regexp {^(M[0-9]+)-(M[0-9]+)$} $value -> low high] } { error "layer range $value is not LOW-HIGH" }
        set fault [expr { [layer_level $high] > [layer_level $limit] ? "above $limit" : "" }]
      }
    }
    if { $fault != "" } { lappend bad "$name $value, $fault" }
  }
  judge settings [pairs_text $values] $bad
}

# Die edge of a port's shapes (south, north, west, east), "inside" if one
# doesn't touch the boundary, "mixed" if they differ, and their layers
proc port_place { bterm } {
  global die
  set edges {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend layers [expr { $layer == "NULL" ? "none" : [$layer getName] }]
      if { [$box yMin] <= [$die yMin] } {
        lappend edges south
      } elseif { [$box yMax] >= [$die yMax] } {
        lappend edges north
      } elseif { [$box xMin] <= [$die xMin] } {
        lappend edges west
      } elseif { [$box xMax] >= [$die xMax] } {
        lappend edges east
      } else {
        lappend edges inside
      }
    }
  }
  set edges [lsort -unique $edges]
  if { [llength $edges] == 0 } { return [list unplaced {}] }
  if { [llength $edges] > 1 } { return [list mixed [lsort -unique $layers]] }
  return [list [lindex $edges 0] [lsort -unique $layers]]
}

# Centre in dbu of a port's first shape
proc port_center { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc signal_ports { } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] == "SIGNAL" } { lappend ports $bterm }
  }
  if { [llength $ports] == 0 } { error "the database has no signal ports" }
  return $ports
}

# Port name without its bit index
proc base_name { name } {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

proc bit_index { name } {
  if { ![regexp {\[([0-9]+)\]$} $name -> index] } { return -1 }
  return $index
}

# Ports by layer, and the faults that the test proc finds in each port
# from its name, edge and layers
proc check_pin_layers { test } {
  set counts [dict create]
  set bad {}
  foreach bterm [signal_ports] {
    lassign [port_place $bterm] edge layers
    foreach layer $layers { dict incr counts $layer }
    lappend bad {*}[$test [$bterm getName] $edge $layers]
  }
  return [list $counts $bad]
}

# Routing layers kept in the database by the placement stage
proc check_routing_layers { allowed } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set low [$block getMinRoutingLayer]
  set high [$block getMaxRoutingLayer]
  if { $high <= 0 } {
    result FAIL "routing layers" "the database keeps no routing layers"
    return
  }
  set text "signals on [[$tech findRoutingLayer $low] getName] to [[$tech findRoutingLayer $high] getName] in the database, at most $allowed"
  result [expr { $high <= [layer_level $allowed] ? "PASS" : "FAIL" }] "routing layers" $text
}

# Scan

# Buffers and inverters pass the shifted bit along a chain, and so does a
# lock-up latch from D to Q
proc is_repeater { master } { return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]] }
proc is_latch { master } { return [regexp {^(DLL|DHL)} [$master getName]] }
proc is_clock_gate { master } { return [regexp {^ICG} [$master getName]] }
proc is_scan_flop { master } { return [expr { [$master isSequential] && [$master findMTerm SI] != "NULL" }] }

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Loads that a net reaches through repeaters, and through lock-up latches
# if latches_name names a variable for them: {pin INST PIN} for each other
# input pin and {port NAME} for each output port
proc loads_through { net { latches_name "" } } {
  if { $latches_name != "" } { upvar 1 $latches_name latches }
  set loads {}
  set queue [list $net]
  array set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net == "NULL" || $net == "" || [info exists seen([$net getId])] } { continue }
    set seen([$net getId]) 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [is_repeater $master] } {
        lappend queue {*}[output_nets $inst]
      } elseif { $latches_name != "" && [is_latch $master] && $pin == "D" } {
        lappend latches $inst
        lappend queue {*}[output_nets $inst]
      } else {
        lappend loads [list pin $inst $pin]
      }
    }
  }
  return $loads
}

# Scan inputs of flops and macros and scan output ports that a net reaches,
# as {flop INST}, {macro INST PIN} and {port NAME}
proc scan_reach { net latches_name } {
  upvar 1 $latches_name latches
  set endpoints {}
  foreach load [loads_through $net latches] {
    lassign $load kind inst pin
    if { $kind == "port" } {
      if { [base_name $inst] == "scan_out" } { lappend endpoints $load }
    } elseif { [[$inst getMaster] isBlock] } {
      if { [base_name $pin] == "scan_in" } { lappend endpoints [list macro $inst $pin] }
    } elseif { [is_scan_flop [$inst getMaster]] && $pin == "SI" } {
      lappend endpoints [list flop $inst]
    }
  }
  return $endpoints
}

proc endpoint_name { endpoint } {
  switch [lindex $endpoint 0] {
    flop { return "[[lindex $endpoint 1] getName]/SI" }
    macro { return "[[lindex $endpoint 1] getName]/[lindex $endpoint 2]" }
    port { return "port [lindex $endpoint 1]" }
  }
}

# Names of the scan endpoints that a net reaches, "nothing" for none
proc reach_text { net } {
  set latches {}
  set names [lmap endpoint [scan_reach $net latches] { endpoint_name $endpoint }]
  return [expr { $names == {} ? "nothing" : [some $names] }]
}

# Follow a chain from its input port along the SI pins to its output port.
# Returns {flops latches error}; the flops and latches are marked in chain_of.
proc follow_chain { input output chain } {
  global chain_of
  set bterm [[ord::get_db_block] findBTerm $input]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } { return [list 0 0 "no net on $input"] }
  set net [$bterm getNet]
  set flops 0
  set latches {}
  set last $input
  while { 1 } {
    set endpoints [scan_reach $net latches]
    foreach latch $latches { set chain_of([$latch getId]) $chain }
    if { [llength $endpoints] != 1 } {
      set names [lmap endpoint $endpoints { endpoint_name $endpoint }]
      return [list $flops [llength $latches] "after $last the chain reaches [expr { $names == {} ? "nothing" : [some $names] }]"]
    }
    lassign [lindex $endpoints 0] kind inst
    if { $kind == "port" } {
      if { $inst != $output } { return [list $flops [llength $latches] "ends at port $inst, not $output"] }
      return [list $flops [llength $latches] ""]
    }
    if { $kind == "macro" } {
      return [list $flops [llength $latches] "after $last the chain reaches [endpoint_name [lindex $endpoints 0]]"]
    }
    if { [info exists chain_of([$inst getId])] } {
      return [list $flops [llength $latches] "[$inst getName] is reached twice"]
    }
    set chain_of([$inst getId]) $chain
    incr flops
    set last [$inst getName]
    set net [lindex [output_nets $inst] end]
    if { $net == "" } { return [list $flops [llength $latches] "$last drives no net"] }
  }
}

# Chains from scan_in[k] to scan_out[k] for the given bits
proc check_chains { bits } {
  global chain_max_flops
  set lengths {}
  set errors {}
  foreach bit $bits {
    lassign [follow_chain "scan_in\[$bit\]" "scan_out\[$bit\]" $bit] flops latches error
    lappend lengths "$bit: $flops"
    if { $error != "" } {
      lappend errors "chain $bit: $error"
    } elseif { $flops == 0 } {
      lappend errors "chain $bit holds no flop"
    } elseif { $flops > $chain_max_flops } {
      lappend errors "chain $bit holds $flops flops"
    }
  }
  set text "[llength $bits] chains, flops [join $lengths {, }], at most $chain_max_flops each"
  if { [llength $errors] == 0 } {
    result PASS "scan chains" $text
  } else {
    result FAIL "scan chains" "$text; [some $errors 3]"
  }
}

# Every flop of the level's own cells is a scan flop on a chain, and every
# latch a lock-up latch on one
proc check_scan_flops { } {
  global chain_of
  set scan 0
  set gates 0
  set off {}
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] } { continue }
    set on_chain [info exists chain_of([$inst getId])]
    if { [is_clock_gate $master] } {
      incr gates
    } elseif { [is_scan_flop $master] } {
      incr scan
      if { !$on_chain } { lappend off [$inst getName] }
    } elseif { ![is_latch $master] } {
      lappend plain "[$inst getName] ([$master getName])"
    } elseif { !$on_chain } {
      lappend off "[$inst getName] (latch)"
    }
  }
  set text "$scan scan flops, [expr { $scan - [llength $off] }] on a chain; non-scan flops: [llength $plain]; clock gates, not judged: $gates"
  if { $scan == 0 } {
    result FAIL "scan flops" "$text; no scan flop found"
  } elseif { [llength $off] > 0 || [llength $plain] > 0 } {
    result FAIL "scan flops" "$text; off the chains: [some [concat $plain $off]]"
  } else {
    result PASS "scan flops" $text
  }
}

# SE of every scan flop comes from the scan enable port through repeaters;
# returns the macro pins reached, for the top's tiles
proc check_scan_enable { } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm scan_en]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    result FAIL "scan enable" "no net on port scan_en"
    return {}
  }
  set macros {}
  foreach load [loads_through [$bterm getNet]] {
    lassign $load kind inst pin
    if { $kind != "pin" } { continue }
    if { [[$inst getMaster] isBlock] } {
      lappend macros "[$inst getName]/$pin"
    } elseif { [is_scan_flop [$inst getMaster]] && $pin == "SE" } {
      set reached([$inst getId]) 1
    }
  }
  set missing {}
  set scan 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && [is_scan_flop [$inst getMaster]] } {
      incr scan
      if { ![info exists reached([$inst getId])] } { lappend missing [$inst getName] }
    }
  }
  set text "[expr { $scan - [llength $missing] }] of $scan scan flops take SE from scan_en"
  if { $scan == 0 } {
    result FAIL "scan enable" "$text; no scan flop found"
  } elseif { [llength $missing] > 0 } {
    result FAIL "scan enable" "$text; not: [some $missing]"
  } else {
    result PASS "scan enable" $text
  }
  return $macros
}

# Tile

proc on_tile_pin_layer { name edge layers } {
  global tile_pin_layer
  if { $layers != [list $tile_pin_layer] } { return [list "$name on [join $layers /]"] }
  return {}
}

proc check_tile { } {
  global block die core constants utilisation_target_pct utilisation_tolerance_pct
  global chain_max_flops tile_pin_layer clock_middle_tolerance_um top_routing_layer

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
        result [expr { $utilisation >= $low && $utilisation <= $high ? "PASS" : "FAIL" }] utilisation $text
      }
    }
  }

  # The spine edge is south and the outer edge north, since the tile is
  # placed R0 in the north row and MX in the south row
  item "pin sides" {
    set sides {south {bus_* tile_id rst_n scan_en clk} north {lnk_* scan_in scan_out}}
    set counts [dict create south 0 north 0]
    set bad {}
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set expected ""
      dict for {side patterns} $sides {
        foreach pattern $patterns {
          if { [string match $pattern [base_name $name]] } { set expected $side }
        }
      }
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
    if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
      result FAIL "clock pin" "no placed pin clk"
    } else {
      lassign [port_place $bterm] edge
      lassign [port_center $bterm] x
      set offset [um [expr { abs($x - ([$die xMin] + [$die xMax]) / 2) }]]
      set text "clk [fmt $offset] um from the middle of the $edge edge, at most [fmt $clock_middle_tolerance_um] um on the south edge"
      result [expr { $edge == "south" && $offset <= $clock_middle_tolerance_um ? "PASS" : "FAIL" }] "clock pin" $text
    }
  }

  item "pin layers" {
    lassign [check_pin_layers on_tile_pin_layer] counts bad
    judge "pin layers" "pins by layer: [pairs_text $counts]; all on $tile_pin_layer" $bad
  }

  item "routing layers" {
    check_routing_layers $top_routing_layer(proj_tile)
  }

  item "scan chains" {
    set chains [dict get $constants TILE_SCAN_CHAINS]
    set inputs [llength [lsearch -all -glob [lmap bterm [signal_ports] { $bterm getName }] {scan_in\[*\]}]]
    if { $inputs != $chains } {
      result FAIL "scan chains" "$inputs scan_in bits, but TILE_SCAN_CHAINS is $chains"
    } else {
      check_chains [numbers 0 $chains]
    }
  }

  item "scan flops" {
    check_scan_flops
  }

  item "scan enable" {
    check_scan_enable
  }
}

# Top

# Tiles and SRAMs by their index in the instance name (u_tile_T,
# u_map_phi_L.u_sram), and other macros
proc top_macros { } {
  set tiles [dict create]
  set srams [dict create]
  set others {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    if { [regexp {^u_tile_([0-9]+)$} [$inst getName] -> index] } {
      dict set tiles $index $inst
    } elseif { [regexp {^u_map_(phi|eta)_([0-9]+)\.} [$inst getName] -> map lane] } {
      dict set srams $map$lane $inst
    } else {
      lappend others [$inst getName]
    }
  }
  return [list $tiles $srams $others]
}

# Tiles of one row, north or south
proc row_tiles { tiles row } {
  global constants
  return [dict filter $tiles script {index inst} {
    expr { ($index < [dict get $constants ROW_TILES]) == ($row == "north") }
  }]
}

proc box_um { box } {
  return [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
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
  set distances [list \
    [list west [expr { $x - [$box xMin] }]] [list east [expr { [$box xMax] - $x }]] \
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

# Depth of a keep-out box that starts at a macro's edge and covers the whole
# edge, or 0
proc keepout_depth { inst edge box } {
  lassign [from_edge $inst $edge $box] near far overlap spans
  return [expr { $spans && $near <= 0 && $far > 0 ? $far : 0 }]
}

# Room beyond a macro's edge to the core's boundary and to the nearest macro
# that faces the edge
proc free_depth { inst edge } {
  global block core
  lassign [from_edge $inst $edge $core] near free
  foreach other [$block getInsts] {
    if { $other == $inst || ![[$other getMaster] isBlock] } { continue }
    lassign [from_edge $inst $edge [$other getBBox]] gap far overlap
    if { $overlap > 0 && $gap >= 0 } { set free [expr { min($free, $gap) }] }
  }
  return $free
}

# A pin's layer crosses its edge: horizontal on the west and east edges,
# vertical on the north and south edges (Specification, section Pins)
proc crosses_edge { name edge layers } {
  set direction [expr { $edge == "west" || $edge == "east" ? "HORIZONTAL" : "VERTICAL" }]
  set bad {}
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if { $tech_layer == "NULL" || [$tech_layer getDirection] != $direction } {
      lappend bad "$name on $layer at the $edge edge"
    }
  }
  return $bad
}

proc check_top { } {
  global block die core constants top_routing_layer chain_max_flops
  global channel_max_um spine_gap_max_um sram_pair_gap_min_um sram_pin_channel_min_um port_band_um
  global north_tile_orient south_tile_orient sram_orient
  dict with constants {}

  item settings {
    check_settings [list [list tile_channel max $channel_max_um " um"] [list tile_halo max $spine_gap_max_um " um"] \
      [list sram_pair_gap min $sram_pair_gap_min_um " um"] [list sram_pin_channel min $sram_pin_channel_min_um " um"] \
      [list scan_max_chain max $chain_max_flops] [list scan_own_chains is $TOP_SCAN_CHAINS " (TOP_SCAN_CHAINS)"] \
      [list signal_layers layers $top_routing_layer(proj_top)] [list clock_layers layers $top_routing_layer(proj_top)]]
  }

  lassign [top_macros] tiles srams others

  # Tiles 0 to ROW_TILES - 1 form the north row, the rest the south row;
  # tile T stands in column T mod COLUMNS, counted from the west
  item "tile placement" {
    set bad {}
    if { [dict size $tiles] != $TILES } { lappend bad "[dict size $tiles] tiles, TILES is $TILES" }
    set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
    foreach row {north south} orient [list $north_tile_orient $south_tile_orient] {
      set columns {}
      dict for {index inst} [row_tiles $tiles $row] {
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
        if { $index % $COLUMNS != $rank } {
          lappend bad "u_tile_$index in column $rank, not [expr { $index % $COLUMNS }]"
        }
        incr rank
      }
    }
    set text "[dict size $tiles] tiles; north row $north_tile_orient, south row $south_tile_orient, tile T in column T mod $COLUMNS"
    judge "tile placement" $text $bad
  }

  item "SRAM orientation" {
    set bad {}
    if { [dict size $srams] != 2 * $LANES } {
      lappend bad "[dict size $srams] map SRAMs, expected [expr { 2 * $LANES }]"
    }
    dict for {key inst} $srams {
      set orient $sram_orient([string range $key 0 2])
      if { [$inst getOrient] != $orient } { lappend bad "[$inst getName] [$inst getOrient], not $orient" }
      if { ![$inst isPlaced] } { lappend bad "[$inst getName] unplaced" }
    }
    if { [llength $others] > 0 } { lappend bad "other macros: [some $others]" }
    judge "SRAM orientation" "[dict size $srams] map SRAMs; phi $sram_orient(phi), eta $sram_orient(eta)" $bad
  }

  # Edge to edge between neighbours in each row
  item channels {
    set widths {}
    set bad {}
    foreach row {north south} {
      set boxes {}
      dict for {index inst} [row_tiles $tiles $row] {
        lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
      }
      set boxes [lsort -integer -index 0 $boxes]
      foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set width [um [expr { [lindex $east 0] - [lindex $west 1] }]]
        lappend widths $width
        if { $width > $channel_max_um || $width < 0 } {
          lappend bad "[lindex $west 2] to [lindex $east 2] [fmt $width] um"
        }
      }
    }
    if { [llength $widths] == 0 } {
      result FAIL channels "no pair of neighbouring tiles"
    } else {
      set text "[llength $widths] channels, [fmt [lowest $widths]] to [fmt [highest $widths]] um, at most [fmt $channel_max_um] um"
      judge channels $text $bad
    }
  }

  # The spine's rows lie between the rows of tiles; each tile's spine edge
  # is at most spine_gap_max_um from them, and not over them
  item "spine gap" {
    set north_low [lmap inst [dict values [row_tiles $tiles north]] { [$inst getBBox] yMin }]
    set south_high [lmap inst [dict values [row_tiles $tiles south]] { [$inst getBBox] yMax }]
    if { [llength $south_high] == 0 || [llength $north_low] == 0 } { error "a row of tiles is missing" }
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
      if { ![dict exists $srams phi$lane] || ![dict exists $srams eta$lane] } {
        error "lane $lane lacks its phi or eta SRAM"
      }
      set phi [[dict get $srams phi$lane] getBBox]
      set eta [[dict get $srams eta$lane] getBBox]
      lappend pairs [list $lane [expr { min([$phi xMin], [$eta xMin]) }] [expr { min([$phi yMin], [$eta yMin]) }] \
        [expr { max([$phi xMax], [$eta xMax]) }] [expr { max([$phi yMax], [$eta yMax]) }]]
    }
    set gaps {}
    set bad {}
    for { set i 0 } { $i < [llength $pairs] } { incr i } {
      foreach other [lrange $pairs [expr { $i + 1 }] end] {
        lassign [lindex $pairs $i] lane_a ax0 ay0 ax1 ay1
        lassign $other lane_b bx0 by0 bx1 by1
        set gap [um [expr { max(max(0, $bx0 - $ax1, $ax0 - $bx1), max(0, $by0 - $ay1, $ay0 - $by1)) }]]
        lappend gaps $gap
        if { $gap < $sram_pair_gap_min_um } { lappend bad "lanes $lane_a and $lane_b [fmt $gap] um" }
      }
    }
    if { [llength $gaps] == 0 } {
      result FAIL "SRAM pairs" "fewer than two SRAM pairs"
    } else {
      set text "[llength $pairs] pairs, nearest [fmt [lowest $gaps]] um apart, at least [fmt $sram_pair_gap_min_um] um"
      judge "SRAM pairs" $text $bad
    }
  }

  # At each SRAM's pin edge: a placement keep-out (blockage or halo) over
  # the whole edge, and no macro or core edge, within the channel
  item "SRAM pin channels" {
    set channels {}
    set bad {}
    dict for {key inst} $srams {
      set edge [pin_edge_of $inst]
      set keepout 0
      foreach blockage [$block getBlockages] {
        set keepout [expr { max($keepout, [keepout_depth $inst $edge [$blockage getBBox]]) }]
      }
      # A halo's box holds its width on each side
      set halo [$inst getHalo]
      if { $halo != "NULL" } {
        set width [dict get [list west [$halo xMin] south [$halo yMin] east [$halo xMax] north [$halo yMax]] $edge]
        set keepout [expr { max($keepout, $width) }]
      }
      set free [free_depth $inst $edge]
      set channel [um [expr { min($free, $keepout) }]]
      lappend channels $channel
      if { $channel < $sram_pin_channel_min_um } {
        lappend bad "[$inst getName] ($edge pins) [fmt $channel] um (kept out [fmt [um $keepout]], free [fmt [um $free]])"
      }
    }
    if { [llength $channels] == 0 } {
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
      set tile ""
      if { [regexp {^lnk([0-9]+)_} $base -> tile] } {
      } elseif { $base == "scan_in" || $base == "scan_out" } {
        set bit [bit_index $name]
        if { $bit >= 0 && $bit < $tile_chain_bits } {
          set tile [expr { $bit / $TILE_SCAN_CHAINS }]
        } elseif { $bit < $tile_chain_bits || $bit >= $tile_chain_bits + $TOP_SCAN_CHAINS } {
          lappend bad "$name: no chain of that number"
          continue
        }
      } elseif { ![regexp {^(trk[0-9]+_.*|clk|rst_n|stat_err|scan_en)$} $base] } {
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
        set expected [expr { $tile < $ROW_TILES ? "north" : "south" }]
        lassign [port_center $bterm] x
        set box [$inst getBBox]
        if { $x < [$box xMin] || $x > [$box xMax] } {
          lappend bad "$name at x [fmt [um $x]] um, outside the column of [$inst getName]"
        }
      }
      if { $edge != $expected } {
        lappend bad "$name on $edge, not $expected"
      } else {
        dict incr counts $edge
      }
    }
    judge "pin sides" "pins by edge: [pairs_text $counts]" $bad
  }

  item "pin layers" {
    lassign [check_pin_layers crosses_edge] counts bad
    judge "pin layers" "pins by layer: [pairs_text $counts]" $bad
  }

  # Each port's net meets one cell, which stands in the band of rows at the
  # port's edge; an input that drives nothing has no cell to judge
  item "port buffers" {
    set band [ord::microns_to_dbu $port_band_um]
    set placed 0
    set unloaded {}
    set bad {}
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      set net [$bterm getNet]
      set iterms [expr { $net == "NULL" ? {} : [$net getITerms] }]
      if { [llength $iterms] == 0 } {
        if { [$bterm getIoType] == "INPUT" } {
          lappend unloaded $name
        } else {
          lappend bad "$name: output driven by nothing"
        }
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
      if { ![$inst isPlaced] || !$inside } {
        lappend bad "$name: [$inst getName] at [box_um $box], outside the $edge band"
      } else {
        incr placed
      }
    }
    set text "$placed ports meet one cell within [fmt $port_band_um] um of the core edge at their pin"
    if { [llength $unloaded] > 0 } { append text "; [llength $unloaded] inputs drive nothing ([some $unloaded 2])" }
    if { $placed == 0 } {
      result FAIL "port buffers" "$text; no port buffer found"
    } else {
      judge "port buffers" $text $bad
    }
  }

  item "routing layers" {
    check_routing_layers $top_routing_layer(proj_top)
  }

  # The top's own chains are the last TOP_SCAN_CHAINS bits
  item "scan chains" {
    check_chains [numbers $tile_chain_bits $TOP_SCAN_CHAINS]
  }

  item "scan flops" {
    check_scan_flops
  }

  # Chains 2T and 2T + 1 pass from their ports to tile T's scan pins and
  # back, through repeaters only
  item "tile chains" {
    set bad {}
    set joined 0
    dict for {tile inst} $tiles {
      for { set chain 0 } { $chain < $TILE_SCAN_CHAINS } { incr chain } {
        set bit [expr { $tile * $TILE_SCAN_CHAINS + $chain }]
        set port [$block findBTerm "scan_in\[$bit\]"]
        set iterm [$inst findITerm "scan_out\[$chain\]"]
        set reached_in [expr { $port == "NULL" ? "nothing" : [reach_text [$port getNet]] }]
        set reached_out [expr { $iterm == "NULL" ? "nothing" : [reach_text [$iterm getNet]] }]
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
    if { [dict size $tiles] == 0 } { lappend bad "no tiles found" }
    judge "tile chains" "$joined of [expr { $TILES * $TILE_SCAN_CHAINS }] tile chains joined port to tile pin and back" $bad
  }

  item "scan enable" {
    set macros [check_scan_enable]
    set missing {}
    dict for {tile inst} $tiles {
      if { [lsearch -exact $macros "[$inst getName]/scan_en"] < 0 } { lappend missing [$inst getName] }
    }
    if { [dict size $tiles] == 0 } { lappend missing "no tiles found" }
    judge "tile scan enable" "[expr { [dict size $tiles] - [llength $missing] }] of [dict size $tiles] tiles take scan_en from the port" $missing
  }
}

# Judge the level
if { [catch { package_constants {TILES ROW_TILES COLUMNS LANES TILE_SCAN_CHAINS TOP_SCAN_CHAINS} } constants] } {
  stop constants $constants
}
if { $level == "proj_tile" } {
  check_tile
} else {
  check_top
}

if { $failures > 0 } {
  puts "check_floorplan $level: FAIL, $failures of $items items"
  exit 1
}
puts "check_floorplan $level: PASS, $items items"
