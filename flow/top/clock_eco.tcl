# Top clock ECO on extracted wires: procedures of the ECO stage
#
# Reads nothing itself. Sourced by flow/top/eco.tcl after
# flow/top/clock_balance.tcl, once the routed database and its extracted
# wires are loaded. The tree stage and global routing balance the clock on
# estimated wires; these procedures correct the tree where the extracted
# wires put it: they split the leaves whose flops lie far apart or whose
# clock slew is over the limit, pad the early columns of the root gates'
# tree, move the register tree to the tiles' flops less the bus-stage
# lead, and move the lanes to the registers' mean less their lead, by
# taking cells out of the chains or adding them. Each change is a cell added or removed beside the routed
# wires; the ECO stage routes the nets that changed.

# Leaf nets of the clock: nets that a buffer drives whose loads are all
# flops or the tree builder's dummy loads (cells whose output drives
# nothing), as {buffer sinks}. The root gates' tree is left out.
proc is_dummy_load { inst } {
  set net [output_net $inst]
  return [expr { $net == "NULL" || [llength [input_loads $net]] == 0 }]
}
proc clock_leaves { } {
  global block kit_icg kit_buffer_pattern
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![regexp $kit_buffer_pattern [[$driver getMaster] getName]]
         || [string match root_gate_tree_* [$driver getName]] } {
      continue
    }
    set loads [input_loads $net]
    set sinks [lmap iterm $loads {
      set inst [$iterm getInst]
      expr { [[$inst getMaster] isSequential] && [$inst findITerm [lindex $kit_icg 3]] == "NULL"
             || [is_dummy_load $inst] ? $iterm : [continue] }
    }]
    set flops [lmap iterm $sinks { expr { [[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue] } }]
    if { [llength $flops] > 0 && [llength $sinks] == [llength $loads] } {
      lappend leaves [list $driver $sinks]
    }
  }
  return $leaves
}

# Worst clock slew (ps, over the corners) at a leaf's flops
proc leaf_slew { sinks } {
  return [tcl::mathfunc::max {*}[lmap iterm $sinks {
    expr { [[[$iterm getInst] getMaster] isSequential] ? [get_property [get_pins [pin_name $iterm]] slew_max] : [continue] }
  }]]
}

# Split a leaf whose sinks spread over more than clock_leaf_span_um along
# their longer side into as many groups of neighbours along that side as
# the span needs, and at least least_groups, each on a buffer of the
# leaf's cell at its middle, fed from the leaf's input net. Returns the
# buffers added.
set clock_leaf_span_um 30
set clock_split_count 0
proc split_leaf { inst flops least_groups } {
  global block clock_leaf_span_um clock_split_count kit_buffer
  set placed [lmap iterm $flops { list $iterm {*}[center $iterm] }]
  set xs [lmap item $placed { lindex $item 1 }]
  set ys [lmap item $placed { lindex $item 2 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $span_x >= $span_y ? 1 : 2 }]
  set span [expr { max($span_x, $span_y) }]
  set groups [expr { min([llength $flops], max($least_groups, int(ceil($span / double([ord::microns_to_dbu $clock_leaf_span_um]))))) }]
  if { $groups < 2 } {
    return 0
  }
  set sorted [lsort -integer -index $index $placed]
  set input_net [[$inst findITerm [lindex $kit_buffer 1]] getNet]
  set master [$inst getMaster]
  set old_name [$inst getName]
  set old_net [output_net $inst]
  for { set group 0 } { $group < $groups } { incr group } {
    set first [expr { $group * [llength $sorted] / $groups }]
    set last [expr { ($group + 1) * [llength $sorted] / $groups - 1 }]
    set members [lrange $sorted $first $last]
    set sum_x 0
    set sum_y 0
    foreach item $members {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    # A name that no cell or net holds yet: the counter starts again in
    # each round, and the second round of top-route-11 met a net of the
    # first round's splits (dbNet_create gave NULL)
    while { [$block findInst clock_split_$clock_split_count] != "NULL"
            || [$block findNet clock_split_${clock_split_count}_net] != "NULL" } {
      incr clock_split_count
    }
    set name clock_split_$clock_split_count
    incr clock_split_count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation [expr { $sum_x / [llength $members] - [$master getWidth] / 2 }] \
      [expr { $sum_y / [llength $members] - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm [lindex $kit_buffer 1]] connect $input_net
    [$buffer findITerm [lindex $kit_buffer 2]] connect $net
    foreach item $members {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $old_net
  # A leaf that ends a delay chain takes its clock from an inner cell of
  # the chain, sized to drive the next cell alone; the split buffers,
  # spread along the leaf, are a load it cannot drive. On top-route-6 one
  # BUFx2 drove four split buffers over 23 fF with a 185 ps edge at SS and
  # clocked their registers 90 ps late, u_bus_pipe.b0_cfg_q_reg 136 ps
  # after the bus stages' mean. That cell takes the leaf's own cell.
  set feeder [driver_of $input_net]
  if { $feeder != "NULL" && [string match clock_delay* [$feeder getName]]
       && [[$feeder getMaster] getName] in [list $::cts_chain_cell $::cts_track_cell] } {
    puts [format "Clock leaf %s: its chain's cell %s resized from %s to %s" $old_name [$feeder getName] \
      [[$feeder getMaster] getName] [$master getName]]
    $feeder swapMaster $master
  }
  puts [format "Clock leaf %s: %d sinks over %.1f um split into %d buffers of %s" $old_name [llength $flops] \
    [ord::dbu_to_microns $span] $groups [$master getName]]
  return $groups
}

# Split the leaves that need it: each leaf of the lane branch whose flops
# spread over more than clock_leaf_span_um, and each leaf of the register
# tree with a flop whose clock slew exceeds clock_split_slew_ps at SS. The
# tree stage's bisection puts the port registers that lie away from the
# west edge on the lane leaf nearest them: one leaf of top-route-3 drove
# 15 flops from x = 29 to 131 um over one wire, and its flops, the error
# flags and a scan chain's end among them, arrived up to 99.5 ps after the
# registers' mean at SS on extracted wires, where the other lanes arrived
# 28 to 38 ps after it; their clock slew reached 87.6 ps. The tree
# builder left leaves, with its dummy loads among the flops, that span 26
# to 100 um with BUFx12 drivers, whose flops had 65 to 95 ps of clock
# slew at SS and up to 88.9 ps at TT in sign-off, against 60 ps: a
# stronger cell does not exist, a shorter wire does, so such a leaf is
# split in two at least. Returns the buffers added.
set clock_split_slew_ps 50
proc split_clock_leaves { } {
  global clock_split_slew_ps
  set added 0
  foreach leaf [clock_leaves] {
    lassign $leaf inst flops
    if { [leaf_slew $flops] > $clock_split_slew_ps } {
      incr added [split_leaf $inst $flops 2]
    } elseif { [string match lane_tree_* [$inst getName]] } {
      incr added [split_leaf $inst $flops 1]
    }
  }
  return $added
}

# Bring each column's tiles to the latest column at every corner, by whole
# buffers (whole_buffers) on the column's tap, the net that clocks the
# column's two root gates and its column registers. The chain stands at
# the tap's driver in the root gates' tree, between it and all of the
# tap's loads, and its last cell, a cts_delay_buffer, drives the tap's
# wire as the driver did. A chain at the driver's clock input, as in
# top-route-8, changed the pins of the net that the driver shares with its
# sibling column, which the round then routed again: the first round's
# one buffer moved columns 4 and 5 by 9 to 10 ps at SS and its two
# buffers columns 6 and 7 by 80 to 82 ps, against needs of 37 to 70 ps. A
# chain at the first root gate's clock pin, as in top-route-10 and the
# first attempt of top-route-11, drove the other gate and the column
# registers over a new wire across the spine, which the round's timing
# could not see until extracted: in top-route-11's second round the
# columns padded by one BUFx4 for needs of 16 to 27 ps at SS moved by 60
# to 80 ps, and the tiles' flops spread from 1138.4 to 1235.6 ps at SS.
# The H-tree is symmetric in its cells and wires as drawn, but routed and
# extracted it is not: on top-route-11's routed wires the columns' clock
# pins spread over 74 ps at SS, the west half's branch stages taking 80
# to 86 ps against the east's 58 to 64 ps. A column within
# column_tolerance_ps of the latest at SS is left. Returns the buffers
# added or taken out.
set column_tolerance_ps 12

# The two tiles of a column: the earlier one's root gate takes a chain of
# cts_chain_cell at its clock input for the difference at SS, or the later
# one's chain of this kind gives up cells, when the difference is more
# than tile_pair_tolerance_ps. Each root gate drives its own tile pin from
# the column's tap, and the routed wires differ: on top-route-10's
# extracted wires u_tile_0 took its clock 21.1 ps after u_tile_8 at SS,
# and the clock report read u_tile_0's latest flops 52.3 ps after the port
# registers' mean, against 47 ps.
set tile_pair_tolerance_ps 10

# The tap of a root gate: up from its clock pin through the cells of a
# chain that serves it alone
proc gate_tap { gate } {
  global kit_icg
  return [lindex [chain_top [[$gate findITerm [lindex $kit_icg 2]] getNet]] 1]
}

# The cells of the chain that drives a net alone, nearest the net first,
# and the net above them: {cells net}
proc chain_top { net } {
  global kit_buffer
  set cells [chain_above $net]
  if { [llength $cells] > 0 } {
    set net [[[lindex $cells end] findITerm [lindex $kit_buffer 1]] getNet]
  }
  return [list $cells $net]
}

# A chain between a tap's driver and all of the tap's loads, standing at
# the driver
proc pad_tap { net stages } {
  global cts_delay_buffer cts_track_cell kit_buffer
  set driver [driver_of $net]
  lassign [center [$driver findITerm [lindex $kit_buffer 2]]] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell $cts_delay_buffer -net [get_nets [$net getName]] \
    -load_pins [lmap iterm [input_loads $net] { get_pins [pin_name $iterm] }] \
    -location $location -buffer_name clock_delay -net_name clock_delay_net
  set end_input [[driver_of [[lindex [input_loads $net] 0] getNet]] findITerm [lindex $kit_buffer 1]]
  for { set stage 1 } { $stage < $stages } { incr stage } {
    insert_buffer -buffer_cell $cts_track_cell -net [get_nets [[$end_input getNet] getName]] \
      -load_pins [get_pins [pin_name $end_input]] \
      -location $location -buffer_name clock_delay -net_name clock_delay_net
  }
}

proc align_tile_columns { } {
  global tiles kit_corners clock_port kit_icg kit_buffer column_tolerance_ps
  global tile_pair_tolerance_ps cts_chain_cell step
  # Tiles by tap, through the chains of their own that the earlier rounds
  # put at their root gates
  set taps [dict create]
  foreach tile $tiles {
    set gate [driver_of [[$tile findITerm $clock_port] getNet]]
    dict lappend taps [[gate_tap $gate] getName] $tile
  }
  set changed 0
  set arrivals [dict create]
  dict for { name column_tiles } $taps {
    set pins [lmap tile $column_tiles { get_pins [$tile getName]/$clock_port }]
    foreach corner $kit_corners {
      dict set arrivals $name $corner [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin $corner }]]
    }
    if { [llength $pins] != 2 } {
      puts "Column tap $name: [llength $pins] tiles, [join [lmap tile $column_tiles { $tile getName }] {, }]"
      continue
    }
    set ss [lmap pin $pins { clock_arrival $pin SS }]
    set early [expr { [lindex $ss 0] < [lindex $ss 1] ? 0 : 1 }]
    set gap [expr { abs([lindex $ss 0] - [lindex $ss 1]) }]
    set stages [expr { $gap > $tile_pair_tolerance_ps ? max(1, int(round($gap / $step))) : 0 }]
    set early_tile [lindex $column_tiles $early]
    set late_tile [lindex $column_tiles [expr { 1 - $early }]]
    set late_gate [driver_of [[$late_tile findITerm $clock_port] getNet]]
    set late_chain [lindex [chain_top [[$late_gate findITerm [lindex $kit_icg 2]] getNet]] 0]
    set removed [expr { min($stages, [llength $late_chain]) }]
    foreach inst [lrange $late_chain end-[expr { $removed - 1 }] end] {
      if { $removed > 0 } {
        remove_chain_buffer $inst
      }
    }
    set added [expr { $stages - $removed }]
    puts [format "Column tap %s: %s %.1f ps before %s at SS; %d chain cells out at the later gate, %d in at the earlier" \
      $name [$early_tile getName] $gap [$late_tile getName] $removed $added]
    if { $added > 0 } {
      set gate [driver_of [[$early_tile findITerm $clock_port] getNet]]
      pad [list [$gate findITerm [lindex $kit_icg 2]]] $added $cts_chain_cell
    }
    incr changed [expr { $removed + $added }]
    # The column counts by its later tile, less what came out of its chain
    foreach corner $kit_corners {
      dict set arrivals $name $corner [expr { [dict get $arrivals $name $corner] - $removed * $step * ($corner == "SS" ? 1.0 : 0.5) }]
    }
  }
  set latest [dict create]
  foreach corner $kit_corners {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap name [dict keys $taps] { dict get $arrivals $name $corner }]]
  }
  dict for { name column_tiles } $taps {
    set need [dict map { corner value } $latest { expr { $value - [dict get $arrivals $name $corner] } }]
    set stages [expr { [dict get $need SS] > $column_tolerance_ps ? [whole_buffers $need] : 0 }]
    puts [format "Column tap %s (%s): tiles' clock pins before the latest column by %s; %d delay buffers" $name \
      [join [lmap tile $column_tiles { $tile getName }] ", "] \
      [join [lmap { corner value } $need { format "%.1f ps at %s" $value $corner }] ", "] $stages]
    if { $stages > 0 } {
      pad_tap [[ord::get_db_block] findNet $name] $stages
      incr changed $stages
    }
  }
  return $changed
}

# Bring the bus-stage registers' mean to the tiles' flops less
# bus_stage_lead_ps on the extracted wires, by whole cells of the chains
# (root_buffers): add cells above the register tree when it is early, take
# inner cells out of the register tree's root chain when it is late, and
# delay the root gates' tree when that chain has none left. Global routes
# read the tree stage's chains and the builder's nets slower than their
# extracted wires, and by more than the root gates' tree: on top-route-3
# the bus-stage registers stood 7.1 ps after the tiles' flops at SS on
# global routes and 68.8 ps before them once extracted. Returns the cells
# added (positive) or taken out (negative).
proc align_root_routed { } {
  global kit_corners bus_stage_lead_ps root_net root_gate_buffer kit_buffer cts_track_cell
  set need [dict create]
  foreach corner $kit_corners {
    dict set need $corner [expr { [mean [tile_arrivals $corner]] - $bus_stage_lead_ps - [mean [bus_arrivals $corner]] }]
  }
  set stages [root_buffers $need]
  puts [format "Register tree on extracted wires: bus-stage mean before the tiles' flops less the lead by %s; %d cells" \
    [join [lmap { corner value } $need { format "%.1f ps at %s" $value $corner }] ", "] $stages]
  if { $stages > 0 } {
    pad [root_loads] $stages $cts_track_cell
    return $stages
  }
  # Inner cells of the register tree's root chain: cells of a chain below
  # the port buffer, each driving only the next cell of the chain
  set removed 0
  while { $removed < -$stages } {
    set inner ""
    foreach iterm [root_loads] {
      set inst [$iterm getInst]
      while { [string match clock_delay* [$inst getName]] } {
        set loads [input_loads [output_net $inst]]
        if { [llength $loads] != 1 || ![string match clock_delay* [[[lindex $loads 0] getInst] getName]] } {
          break
        }
        set inner $inst
        set inst [[lindex $loads 0] getInst]
      }
    }
    if { $inner == "" } {
      break
    }
    remove_chain_buffer $inner
    incr removed
  }
  if { $removed < -$stages } {
    pad [list [$root_gate_buffer findITerm [lindex $kit_buffer 1]]] [expr { -$stages - $removed }] $cts_track_cell
    puts [format "Register tree: %d inner cells taken out of its root chain, %d cells on the root gates' tree" \
      $removed [expr { -$stages - $removed }]]
  }
  return $stages
}

# Median of a list of numbers
proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# Bring the lane input registers' median to the registers' mean less the
# lead, to the whole buffers nearest at every corner: take delay buffers
# out of the chain that feeds lane_clock_buffer when the lanes are late,
# add them when early. The median, not the mean, since the leaves that
# split_clock_leaves rebuilt have no extracted wires yet. On global
# routes the lanes stood at the mean less the lead; on top-route-3's
# extracted wires the register tree, which sets the mean, came 46 ps
# earlier against the tiles at every corner, and the lanes stood 40, 17
# and 3 ps after the mean at SS, TT and FF. Returns the buffers removed
# (negative) or added.
proc align_lanes_routed { } {
  global kit_corners port_register_lead_ps lane_buffer kit_buffer buffer_delay cts_track_cell
  set need [dict create]
  foreach corner $kit_corners {
    dict set need $corner [expr { [register_mean $corner] - $port_register_lead_ps - [median [lane_arrivals $corner]] }]
  }
  # Whole buffers nearest the need at every corner, among the counts that
  # do not move the lanes past the need at SS: moving the lanes earlier
  # costs the track inputs' setup at SS, which had 64.6 ps in top-signoff-3,
  # and two buffers (67 ps at SS) where 52 ps were asked would leave it
  # short; one short of the need costs only some of the hold at FF that the
  # lead buys
  set stages [whole_buffers $need]
  while { $stages != 0 && abs($stages) * $buffer_delay(SS) > abs([dict get $need SS]) } {
    set stages [expr { $stages > 0 ? $stages - 1 : $stages + 1 }]
  }
  puts [format "Lane input registers on extracted wires: median before the registers' mean less the lead by %s; %d delay buffers" \
    [join [lmap { corner value } $need { format "%.1f ps at %s" $value $corner }] ", "] $stages]
  if { $stages > 0 } {
    pad [list [$lane_buffer findITerm [lindex $kit_buffer 1]]] $stages $cts_track_cell
  }
  # The branch hangs on the register tree (flow/top/cts.tcl) behind a
  # chain of its own, which may be short or empty: only its cells come out
  for { set removed 0 } { $removed < -$stages } { incr removed } {
    set chain [driver_of [[$lane_buffer findITerm [lindex $kit_buffer 1]] getNet]]
    if { $chain == "NULL" || ![string match clock_delay* [$chain getName]]
         || [llength [input_loads [output_net $chain]]] != 1 } {
      puts "Lane input registers: the branch has only $removed delay buffers of its own to take out, [expr { -$stages }] needed"
      return [expr { -$removed }]
    }
    remove_chain_buffer $chain
  }
  return $stages
}

# Lift the nodes of the lane branch whose flops all arrive later than the
# lanes' median by more than lane_late_ps at SS: each such node, the
# highest of its subtree, takes its clock from a net higher up, skipping
# the buffers above it, up to the output of lane_clock_buffer, as long as
# each skip brings their delays at SS nearer its lateness. The west half of the
# branch runs its wires from x = 6 to 131 um under two nodes, and on the
# extracted wires of top-eco-3 the 28 flops below lane_tree_27 arrived
# 43 to 54 ps after the registers' mean at SS, where the others arrived
# within -1 to +15 ps, against the 47 ps that sign-off allows. The wire
# from the new driver is about the length of the path it replaces.
# Returns the nodes lifted.
set lane_late_ps 25
proc lift_late_lane_nodes { } {
  global block lane_buffer lane_late_ps kit_buffer
  set median [median [lane_arrivals SS]]
  set late [dict create]
  foreach inst [$block getInsts] {
    if { ![string match lane_tree_* [$inst getName]] } {
      continue
    }
    set flops [flops_below [output_net $inst]]
    if { [llength $flops] == 0 } {
      continue
    }
    set least [tcl::mathfunc::min {*}[lmap name $flops { clock_arrival [get_pins $name/CLK] SS }]]
    if { $least - $median > $lane_late_ps } {
      dict set late [$inst getName] [expr { $least - $median }]
    }
  }
  set lifted 0
  dict for { name lateness } $late {
    set inst [$block findInst $name]
    set parent [driver_of [[$inst findITerm [lindex $kit_buffer 1]] getNet]]
    if { [dict exists $late [$parent getName]] } {
      continue
    }
    # Climb while the buffers skipped stay within the lateness
    set net [[$inst findITerm [lindex $kit_buffer 1]] getNet]
    set skipped 0.0
    set path {}
    while { 1 } {
      set driver [driver_of $net]
      if { $driver == "NULL" || $driver == $lane_buffer || ![string match lane_tree_* [$driver getName]] } {
        break
      }
      set in [get_pins [$driver getName]/[lindex $kit_buffer 1]]
      set out [get_pins [$driver getName]/[lindex $kit_buffer 2]]
      set delay [expr { [clock_arrival $out SS] - [clock_arrival $in SS] }]
      if { abs($lateness - $skipped - $delay) >= abs($lateness - $skipped) } {
        break
      }
      set skipped [expr { $skipped + $delay }]
      lappend path [$driver getName]
      set net [[$driver findITerm [lindex $kit_buffer 1]] getNet]
    }
    if { [llength $path] == 0 } {
      puts [format "Lane node %s: %.1f ps after the median at SS, no buffer above it to skip" $name $lateness]
      continue
    }
    set iterm [$inst findITerm [lindex $kit_buffer 1]]
    $iterm disconnect
    $iterm connect $net
    puts [format "Lane node %s: %.1f ps after the median at SS; skips %s (%.1f ps), now on %s" $name $lateness \
      [join $path ", "] $skipped [$net getName]]
    incr lifted
  }
  return $lifted
}

