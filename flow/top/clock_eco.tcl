# Top clock ECO on extracted wires: procedures of the ECO stage
#
# Reads nothing itself. Sourced by flow/top/eco.tcl after
# flow/top/clock_balance.tcl, once the routed database and its extracted
# wires are loaded. The tree stage and global routing balance the clock on
# estimated wires; these procedures correct the tree where the extracted
# wires put it: they split the leaves whose flops lie far apart or whose
# clock slew is over the limit, pad the early columns of the root gates'
# tree, move the register tree to the tiles' flops less the bus-stage
# lead, move the lanes to the registers' mean less their lead, and move
# the clock gates above late registers earlier, by taking cells out of the
# chains or adding them and by larger gate cells. Each change is a cell
# added, removed or resized beside the routed wires; the ECO stage routes
# the nets that changed.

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

# Bring every tile's clock pin within tile_window_ps of the latest tile at
# SS (scaled to the other corners), by whole buffers (whole_buffers) of a
# chain of cts_track_cell at its root gate's clock pin, and take cells out
# of such a chain where its tile stands later than the latest tile without
# one; then the column registers follow their tiles (align_columns). A
# chain at the gate's pin leaves the wire from the column's tap as it was
# and drives the gate beside it, so that it adds what its cells take. A
# chain on the tap, at its first root gate (top-route-10) or at its driver
# with a BUFx8 that drove the tap's wire (first attempts of top-route-11),
# moved the tap's wire or its driver: one BUFx4 and the BUFx8 moved their
# columns by 50 to 72 ps at SS against needs of 19 to 47 ps, and a
# column's two tiles, whose root gates each drive their own pin, stood up
# to 21.1 ps apart on one tap (top-route-10). A chain at the driver's
# clock input, as in top-route-8, changed the net that the driver shares
# with its sibling column and moved columns by 9 to 82 ps against needs of
# 37 to 70 ps. The H-tree is symmetric as drawn but not as routed: on
# top-route-11's routed wires the west half's branch stages took 80 to 86
# ps at SS against the east's 58 to 64 ps, and the columns' clock pins
# spread over 74 ps. The window keeps the chains few, since each cell runs
# at idle, and must keep every tile's flops within the 47 ps that the
# clock report allows about the port registers' mean. On top-route-18's
# final database the tiles' own flops spread over 39.4 ps at SS, and the
# port registers' mean, which the lane input registers pull early, lay
# 10.3 ps before the middle of all the tiles' flops (clock report). With
# a window of 30 ps the six east tiles stood 37 to 40 ps before the
# latest, just inside the window and its tolerance, the tiles' middles
# spread over 40.2 ps, and u_tile_0's flops reached 50.1 ps after the
# mean. A window of 20 ps pads those tiles by a cell, which leaves the
# tiles' middles within about 25 ps of each other: the tiles' flops then
# span about 64 ps, which fits the 94 ps about the mean with room for the
# mean's lean. Returns the cells added or taken out.
set tile_window_ps 20
set tile_tolerance_ps 10
proc align_tile_columns { } {
  global tiles kit_corners clock_port kit_icg kit_buffer cts_track_cell buffer_delay
  global tile_window_ps tile_tolerance_ps
  set pins [dict create]
  set chains [dict create]
  foreach tile $tiles {
    set gate [driver_of [[$tile findITerm $clock_port] getNet]]
    dict set pins [$tile getName] [$gate findITerm [lindex $kit_icg 2]]
    dict set chains [$tile getName] [chain_above [[$gate findITerm [lindex $kit_icg 2]] getNet]]
  }
  set arrivals [dict create]
  foreach tile $tiles {
    foreach corner $kit_corners {
      dict set arrivals [$tile getName] $corner [clock_arrival [get_pins [$tile getName]/$clock_port] $corner]
    }
  }
  # The reference: the latest tile without a chain of its own, so that a
  # chain that overshot is not chased
  set free [lmap tile $tiles { expr { [llength [dict get $chains [$tile getName]]] == 0 ? [$tile getName] : [continue] } }]
  if { [llength $free] == 0 } {
    set free [lmap tile $tiles { $tile getName }]
  }
  set latest [dict create]
  foreach corner $kit_corners {
    dict set latest $corner [tcl::mathfunc::max {*}[lmap name $free { dict get $arrivals $name $corner }]]
  }
  set changed 0
  foreach tile $tiles {
    set name [$tile getName]
    set need [dict create]
    foreach corner $kit_corners {
      set window [expr { $tile_window_ps * [dict get $latest $corner] / [dict get $latest SS] }]
      dict set need $corner [expr { [dict get $latest $corner] - $window - [dict get $arrivals $name $corner] }]
    }
    set stages 0
    if { [dict get $need SS] > $tile_tolerance_ps } {
      set stages [whole_buffers $need]
    } elseif { [dict get $need SS] + $tile_window_ps < -$tile_tolerance_ps } {
      set late [expr { -([dict get $need SS] + $tile_window_ps) }]
      set stages [expr { -min([llength [dict get $chains $name]], int(round($late / $buffer_delay(SS)))) }]
    }
    puts [format "Tile %s: clock pin before the latest tile less the window by %s; %d cells at its root gate" $name \
      [join [lmap { corner value } $need { format "%.1f ps at %s" $value $corner }] ", "] $stages]
    if { $stages > 0 } {
      pad [list [dict get $pins $name]] $stages $cts_track_cell
    }
    foreach inst [lrange [dict get $chains $name] 0 [expr { -$stages - 1 }]] {
      remove_chain_buffer $inst
    }
    incr changed [expr { abs($stages) }]
  }
  # The column registers follow their tiles, timed with the new cells
  incr changed [align_columns {} 1]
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

# Place the lane input registers on the extracted wires by the cells of
# the chain that feeds lane_clock_buffer: whole tracking cells added when
# the lanes are early or the chain's own cells taken out when late, and
# one chain cell more or not, whose delay is smaller than a tracking
# cell's. The choice is the one that keeps the lanes nearest both
# references of the port registers at every corner: the mean of the top's
# own registers, from which sign-off counts the port budgets, and the port
# registers' mean of the project's clock report, which holds the lanes with
# the tiles' link registers (tile_port_register_count a tile, taken at the
# tiles' flops). Each reference moves with the lanes by their share of it.
# Up to top-route-12 the lanes were brought to the top's own mean less the
# lead, by their median; on top-route-12 that put them 13 ps before the
# tiles' flops at SS and 51 ps before them at FF, since the lanes' chain of
# BUFx4 shrinks more from SS to FF than the tiles' wire-heavy tree, and the
# clock report read the earliest lane input register 50.4 ps before the
# port registers' mean at FF, against 47 ps. Whole BUFx4 alone could not
# hold both references there: the second ECO round of top-route-12 read
# the worst distance at 49.9 ps with no cell added (the clock report's
# mean at FF) and 51.6 ps with one (the top's own mean at SS). One
# HB1xp67, about 0.7 of a BUFx4's delay, lies between them: by the same
# round's figures about 40 ps at FF and 44 ps at SS. The least and most
# arrivals count, not the median, since the window holds every register.
# Returns the net count of cells added (negative when removed).
# Link registers of one tile among the port registers of the project's
# clock report: its 1,043 port registers on top-route-11 less the 229 lane
# input registers, over 16 tiles (50.9)
set tile_port_register_count 51
# Whole cells that the choice may add to the lane branch's chain or take
# out of it
set lane_most_cells 3

# The lane branch's own chain, from the cell that drives lane_clock_buffer
# upwards: the delay cells that each drive the next one alone
proc lane_chain { } {
  global lane_buffer kit_buffer
  set chain {}
  set inst $lane_buffer
  while { 1 } {
    set driver [driver_of [[$inst findITerm [lindex $kit_buffer 1]] getNet]]
    if { $driver == "NULL" || ![string match clock_delay* [$driver getName]]
         || [llength [input_loads [output_net $driver]]] != 1 } {
      return $chain
    }
    lappend chain $driver
    set inst $driver
  }
}

# Shift of the lanes at a corner (ps) by count tracking cells added
# (count > 0) or the first -count cells of the chain taken out (count < 0),
# and fine chain cells added: the measured delays of the cells taken out,
# the mean delays of the inner cells for those added
proc lane_shift { chain count fine corner } {
  global buffer_delay chain_delay kit_buffer
  set shift [expr { $fine * $chain_delay($corner) }]
  if { $count >= 0 } {
    return [expr { $shift + $count * $buffer_delay($corner) }]
  }
  foreach inst [lrange $chain 0 [expr { -$count - 1 }]] {
    set in [get_pins [$inst getName]/[lindex $kit_buffer 1]]
    set out [get_pins [$inst getName]/[lindex $kit_buffer 2]]
    set shift [expr { $shift - ([clock_arrival $out $corner] - [clock_arrival $in $corner]) }]
  }
  return $shift
}

# Worst distance of the lanes from either reference (ps) over the corners,
# with the lanes shifted by shift(corner): the least and most lane arrival,
# the lanes' mean, the top's mean over top_count registers and the tiles'
# mean over tile_count port registers, each a dict by corner
proc lane_distance { shift least most lane_mean top_mean tile_mean lane_count top_count tile_count } {
  set worst 0.0
  dict for { corner value } $shift {
    set port_ref [expr { ($lane_count * ([dict get $lane_mean $corner] + $value)
                          + $tile_count * [dict get $tile_mean $corner]) / double($lane_count + $tile_count) }]
    set top_ref [expr { [dict get $top_mean $corner] + $value * $lane_count / double($top_count) }]
    foreach ref [list $port_ref $top_ref] {
      set worst [expr { max($worst, $ref - ([dict get $least $corner] + $value),
                            ([dict get $most $corner] + $value) - $ref) }]
    }
  }
  return $worst
}

proc align_lanes_routed { } {
  global kit_corners lane_buffer kit_buffer cts_track_cell cts_chain_cell tiles
  global tile_port_register_count lane_most_cells
  set lane_count [llength [lane_arrivals SS]]
  set top_count [llength [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]]
  set tile_count [expr { [llength $tiles] * $tile_port_register_count }]
  foreach corner $kit_corners {
    set lanes [lane_arrivals $corner]
    dict set least $corner [tcl::mathfunc::min {*}$lanes]
    dict set most $corner [tcl::mathfunc::max {*}$lanes]
    dict set lane_mean $corner [mean $lanes]
    dict set top_mean $corner [register_mean $corner]
    dict set tile_mean $corner [mean [tile_arrivals $corner]]
  }
  set chain [lane_chain]
  set best ""
  set report {}
  for { set count -$lane_most_cells } { $count <= $lane_most_cells } { incr count } {
    if { -$count > [llength $chain] } {
      continue
    }
    foreach fine {0 1} {
      set shift [dict create]
      foreach corner $kit_corners {
        dict set shift $corner [lane_shift $chain $count $fine $corner]
      }
      set worst [lane_distance $shift $least $most $lane_mean $top_mean $tile_mean $lane_count $top_count $tile_count]
      set cells [expr { abs($count) + $fine }]
      lappend report [format "%+d%s: %.1f ps" $count [expr { $fine ? " and one $cts_chain_cell" : "" }] $worst]
      if { $best == "" || $worst < [lindex $best 2] - 0.05
           || (abs($worst - [lindex $best 2]) <= 0.05 && $cells < [lindex $best 3]) } {
        set best [list $count $fine $worst $cells]
      }
    }
  }
  lassign $best count fine worst
  puts [format "Lane input registers on extracted wires: %s before the tiles' flops at %s; worst distance from either reference by cells of %s added or of the chain taken out, %s; chosen %+d and %d %s" \
    [join [lmap corner $kit_corners { format "%.1f to %.1f ps" [expr { [dict get $tile_mean $corner] - [dict get $most $corner] }] [expr { [dict get $tile_mean $corner] - [dict get $least $corner] }] }] ", "] \
    [join $kit_corners /] $cts_track_cell [join $report ", "] $count $fine $cts_chain_cell]
  set lane_input [list [$lane_buffer findITerm [lindex $kit_buffer 1]]]
  if { $count > 0 } {
    pad $lane_input $count $cts_track_cell
  }
  # The branch hangs on the register tree (flow/top/cts.tcl) behind a
  # chain of its own, which may be short or empty: only its cells come out
  foreach inst [lrange $chain 0 [expr { -$count - 1 }]] {
    remove_chain_buffer $inst
  }
  if { $fine } {
    pad $lane_input 1 $cts_chain_cell
  }
  return [expr { $count + $fine }]
}

# Lift the nodes of the lane branch whose flops all arrive later than the
# lanes' median by more than lane_late_ps at SS: each such node, the
# highest of its subtree, takes its clock from a net higher up, skipping
# the buffers above it, up to the output of lane_clock_buffer, as long as
# each skip brings their delays at SS nearer its lateness. A node is any
# buffer of the branch below lane_clock_buffer but the delay chains: the
# tree stage's lane_tree_* and the buffers of the leaves that
# split_clock_leaves split.
# The west half of the branch runs its wires from x = 6 to 131 um under
# two nodes, and on the extracted wires of top-eco-3 the 28 flops below
# lane_tree_27 arrived 43 to 54 ps after the registers' mean at SS, where
# the others arrived within -1 to +15 ps, against the 47 ps that sign-off
# allows. Up to top-route-18 only the lane_tree_* nodes were lifted: in
# the first ECO round of the run after it, the split buffers
# clock_split_31 and clock_split_32 below lane_tree_27, whose wires run
# 30 to 60 um east to the status and window registers, arrived 27 and 36
# ps after the lanes' median at SS, and the lanes spread over 45 ps
# (1,129.3 to 1,174.5 ps), more than the distance between the two
# references that they must both lie within 47 ps of allows. The wire
# from the new driver is about the length of the path it replaces.
# Returns the nodes lifted.
set lane_late_ps 25
proc lane_branch_nodes { } {
  global lane_buffer kit_buffer_pattern
  set nodes [dict create]
  set nets [list [output_net $lane_buffer]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if { ![regexp $kit_buffer_pattern [[$inst getMaster] getName]] || [dict exists $nodes [$inst getName]] } {
        continue
      }
      # Delay chains are the trims' own; the climb stops at them
      if { ![string match clock_delay* [$inst getName]] } {
        dict set nodes [$inst getName] $inst
      }
      set output [output_net $inst]
      if { $output != "NULL" } {
        lappend nets $output
      }
    }
  }
  return $nodes
}
proc lift_late_lane_nodes { } {
  global block lane_buffer lane_late_ps kit_buffer
  set median [median [lane_arrivals SS]]
  set nodes [lane_branch_nodes]
  set late [dict create]
  dict for { name inst } $nodes {
    set flops [flops_below [output_net $inst]]
    if { [llength $flops] == 0 } {
      continue
    }
    set least [tcl::mathfunc::min {*}[lmap flop $flops { clock_arrival [get_pins $flop/CLK] SS }]]
    if { $least - $median > $lane_late_ps } {
      dict set late $name [expr { $least - $median }]
    }
  }
  set lifted 0
  dict for { name lateness } $late {
    set inst [$block findInst $name]
    set parent [driver_of [[$inst findITerm [lindex $kit_buffer 1]] getNet]]
    if { $parent != "NULL" && [dict exists $late [$parent getName]] } {
      continue
    }
    # Climb while the buffers skipped stay within the lateness
    set net [[$inst findITerm [lindex $kit_buffer 1]] getNet]
    set skipped 0.0
    set path {}
    while { 1 } {
      set driver [driver_of $net]
      if { $driver == "NULL" || $driver == $lane_buffer || ![dict exists $nodes [$driver getName]] } {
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


# Port registers' mean clock arrival at a corner (ps), the reference of the
# project's clock report: the lane input registers, and
# tile_port_register_count link registers a tile, taken at the tiles' flops
proc port_register_mean { corner } {
  global tile_port_register_count
  set lanes [lane_arrivals $corner]
  set tile_values [tile_arrivals $corner]
  return [expr { ([tcl::mathop::+ {*}$lanes] + $tile_port_register_count * [tcl::mathop::+ {*}$tile_values])
                 / double([llength $lanes] + $tile_port_register_count * [llength $tile_values]) }]
}

# Targets of the trims on extracted wires: the port registers, lanes
# included, about the registers' mean, sign-off's reference for the port
# budgets (port_targets), and the bus-stage registers about the port
# registers' mean, the clock report's reference for them. bus_targets
# holds them about the registers' mean, which lies apart from the port
# registers' mean: on top-route-18's final database by 25.5 ps at SS
# (1,093.7 against 1,119.2 ps in the flow's balance report and the clock
# report). Once the tiles of the east columns were padded in the first
# ECO round of the run after it, the gap grew to 23.9 ps in the flow's
# own figures, and the earliest bus-stage registers stood 54 ps before the
# port registers' mean at SS but only 30 ps before the registers' mean,
# inside their window, so that no trim moved them. The window and the aim
# are those of bus_targets (bus_early_ps, bus_late_ps, the bus stages'
# lead at SS kept inside the window).
proc routed_targets { } {
  global block kit_corners bus_registers bus_early_ps bus_late_ps
  set targets [port_targets 1]
  set skip [dict create]
  foreach target $targets {
    dict set skip [pin_name [lindex $target 0]] 1
  }
  set means [dict create]
  foreach corner $kit_corners {
    dict set means $corner [port_register_mean $corner]
  }
  set aim [expr { min($bus_early_ps, max(-$bus_late_ps, [dict get $means SS] - [mean [bus_arrivals SS]])) }]
  foreach name $bus_registers {
    set iterm [[$block findInst $name] findITerm CLK]
    if { [dict exists $skip [pin_name $iterm]] } {
      continue
    }
    set offsets [dict create]
    foreach corner $kit_corners {
      dict set offsets $corner [expr { [dict get $means $corner] - [clock_arrival [get_pins $name/CLK] $corner] }]
    }
    lappend targets [list $iterm $offsets $bus_early_ps $bus_late_ps $aim]
  }
  return $targets
}

# Late registers behind a shared chain. The leaf trim (trim_registers)
# moves a late leaf by cells taken out of the delay chain that feeds that
# leaf alone, and a leaf that split_leaf made has none: its buffer hangs
# on the cell that ended the old leaf's chain, beside the other parts of
# the split. The split adds a stage, and in top-route-16 the first round
# split a leaf of seven bus-stage control registers over 115 um into four
# BUFx8 behind the chain's last cell; the second round read
# u_bus_pipe.b0_cfg_q_reg 60.9 ps after the registers' mean at SS,
# against a window of bus_late_ps, with no cell of its own to take out,
# and the clock report read it 56.4 ps after the port registers' mean,
# against 47 ps, with three more registers of the same split 51.1 to
# 55.8 ps after it. Each register still late by more than trim_act_ps
# after the leaf trim is traced up at most shared_chain_levels drivers,
# through buffers alone, to the first delay chain above it; the chain's
# cells are taken out, nearest the subtree first, by the count that
# leaves every target below the chain least outside its window at every
# corner, then nearest its aim, then the fewest cells, each cell counted
# at its own measured delay. Returns the cells taken out.
set shared_chain_levels 2
proc shared_chain { net } {
  global shared_chain_levels port_buffer lane_buffer kit_icg kit_buffer
  for { set level 0 } { $level < $shared_chain_levels } { incr level } {
    set driver [driver_of $net]
    if { $driver == "NULL" || $driver == $port_buffer || $driver == $lane_buffer
         || [regexp {^(root_gate_tree_|column_clock_buffer_|lane_tree_)} [$driver getName]]
         || [$driver findITerm [lindex $kit_icg 3]] != "NULL" } {
      return {}
    }
    set input [$driver findITerm [lindex $kit_buffer 1]]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return {}
    }
    set net [$input getNet]
    set chain [chain_above $net]
    if { [llength $chain] > 0 } {
      return [list $net $chain]
    }
  }
  return {}
}

# How far targets lie outside their windows and from their aims (ps)
# with their arrivals moved earlier by shift(corner)
proc shifted_score { targets shift } {
  global kit_corners
  set outside 0.0
  set off 0.0
  foreach target $targets {
    lassign $target iterm offsets early late aim
    foreach corner $kit_corners {
      set value [expr { [dict get $offsets $corner] + [dict get $shift $corner] }]
      set outside [expr { max($outside, $value - $early, -$late - $value) }]
      set off [expr { max($off, abs($value - $aim)) }]
    }
  }
  return [list $outside $off]
}

proc trim_shared_chains { } {
  global block kit_corners kit_buffer trim_act_ps
  set targets [routed_targets]
  set by_inst [dict create]
  foreach target $targets {
    dict set by_inst [[[lindex $target 0] getInst] getName] $target
  }
  # The chains above the late targets, each once
  set chains [dict create]
  foreach target $targets {
    lassign $target iterm offsets early late aim
    set lateness [tcl::mathfunc::max {*}[lmap corner $kit_corners { expr { -$late - [dict get $offsets $corner] } }]]
    if { $lateness <= $trim_act_ps } {
      continue
    }
    set found [shared_chain [$iterm getNet]]
    if { [llength $found] == 0 } {
      puts [format "Register %s: %.1f ps outside its window, late, with no shared chain above its leaf" [pin_name $iterm] $lateness]
      continue
    }
    dict set chains [[lindex $found 1 0] getName] $found
  }
  set removed 0
  dict for { name found } $chains {
    lassign $found net chain
    # A chain that an earlier group shortened is read again next round
    if { [$block findInst $name] == "NULL" } {
      continue
    }
    set registers [flops_below $net]
    set group [lmap inst $registers { expr { [dict exists $by_inst $inst] ? [dict get $by_inst $inst] : [continue] } }]
    set shift [dict create]
    foreach corner $kit_corners {
      dict set shift $corner 0.0
    }
    set rows [list [list {*}[shifted_score $group $shift] 0]]
    set count 0
    foreach cell $chain {
      incr count
      set in [get_pins [$cell getName]/[lindex $kit_buffer 1]]
      set out [get_pins [$cell getName]/[lindex $kit_buffer 2]]
      foreach corner $kit_corners {
        dict set shift $corner [expr { [dict get $shift $corner] + [clock_arrival $out $corner] - [clock_arrival $in $corner] }]
      }
      lappend rows [list {*}[shifted_score $group $shift] $count]
    }
    lassign [lindex $rows 0] outside_before
    foreach index {2 1 0} {
      set rows [lsort -real -index $index $rows]
    }
    lassign [lindex $rows 0] outside_after off_after best
    puts [format "Clock chain of %d cells above %s: %d targets of %d registers, %.1f ps outside their windows; %d cells taken out (%.1f ps outside after)" \
      [llength $chain] [$net getName] [llength $group] [llength $registers] $outside_before $best $outside_after]
    if { $best == 0 || $outside_after >= $outside_before } {
      continue
    }
    foreach cell [lrange $chain 0 [expr { $best - 1 }]] {
      remove_chain_buffer $cell
    }
    incr removed $best
  }
  return $removed
}

# Late gated branches. The leaf trim (trim_registers) moves a leaf by the
# chain that feeds that leaf alone, and its gate step counts the chain
# above a clock gate in tracking cells and moves the gate only when that
# brings every target within trim_act_ps of its window; the shared-chain
# trim stops at a clock gate. On top-route-18's extracted wires the slot
# gate of lane 1, g_lane[1].u_lane_proj.slot_q_icg, an ICGx1 of 92.5 ps
# at SS that drives its subtree's BUFx12 root, clocked lane 1's slot
# registers up to 74.9 ps after the port registers' mean at SS (clock
# report), against 47 ps; the HB1xp67 of 44.6 ps above the gate stayed,
# and no step resized the gate. Each clock gate of the register tree with
# late targets below it now moves as a whole, by cells of the chain above
# its clock pin, each counted at its own measured delay, and by a larger
# gate cell of gate_sizes, each size timed in place; the choice leaves the
# targets below the gate least outside their windows at every corner, then
# nearest their aims, then changes the fewest cells, and it stands only
# where it leaves them less outside than before. The gates of the lanes'
# slot registers and of the bus stages are such gates; the root gates,
# which clock the tiles, move with their columns (align_tile_columns).
# Returns the cells taken out or resized.
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}

# Mean clock arrival (ps) over a group's targets at each corner
proc group_arrivals { group } {
  global kit_corners
  set arrivals [dict create]
  foreach corner $kit_corners {
    dict set arrivals $corner [mean [lmap target $group { clock_arrival [get_pins [pin_name [lindex $target 0]]] $corner }]]
  }
  return $arrivals
}

proc trim_late_gates { } {
  global block kit_corners kit_icg kit_buffer trim_act_ps gate_sizes
  set targets [routed_targets]
  set groups [dict create]
  foreach target $targets {
    set gate [leaf_gate [[lindex $target 0] getNet]]
    if { $gate != "" } {
      dict lappend groups [$gate getName] $target
    }
  }
  set zero [dict create]
  foreach corner $kit_corners {
    dict set zero $corner 0.0
  }
  set changed 0
  dict for { name group } $groups {
    set gate [$block findInst $name]
    lassign [shifted_score $group $zero] outside_before
    set lateness [tcl::mathfunc::max {*}[lmap target $group {
      lassign $target iterm offsets early late
      tcl::mathfunc::max {*}[lmap corner $kit_corners { expr { -$late - [dict get $offsets $corner] } }]
    }]]
    if { $lateness <= $trim_act_ps } {
      continue
    }
    # The chain above the gate's clock pin, each cell at its measured delay
    set clock_pin [$gate findITerm [lindex $kit_icg 2]]
    set chain [chain_above [$clock_pin getNet]]
    set chain_shifts [list $zero]
    set shift $zero
    foreach cell $chain {
      set in [get_pins [$cell getName]/[lindex $kit_buffer 1]]
      set out [get_pins [$cell getName]/[lindex $kit_buffer 2]]
      foreach corner $kit_corners {
        dict set shift $corner [expr { [dict get $shift $corner] + [clock_arrival $out $corner] - [clock_arrival $in $corner] }]
      }
      lappend chain_shifts $shift
    }
    # Each gate size from the present one up, timed in place
    set original [[$gate getMaster] getName]
    set base [group_arrivals $group]
    set size_shifts [dict create $original $zero]
    foreach size [lrange $gate_sizes [expr { [lsearch $gate_sizes $original] + 1 }] end] {
      if { [lsearch $gate_sizes $original] < 0 } {
        break
      }
      $gate swapMaster [[ord::get_db] findMaster $size]
      set now [group_arrivals $group]
      dict set size_shifts $size [dict map { corner value } $base { expr { $value - [dict get $now $corner] } }]
    }
    $gate swapMaster [[ord::get_db] findMaster $original]
    # Every pairing of cells taken out and size
    set rows {}
    set index 0
    foreach chain_shift $chain_shifts {
      dict for { size size_shift } $size_shifts {
        set total [dict map { corner value } $chain_shift { expr { $value + [dict get $size_shift $corner] } }]
        set cells [expr { $index + ($size == $original ? 0 : 1) }]
        lappend rows [list {*}[shifted_score $group $total] $cells $index $size]
      }
      incr index
    }
    foreach key {2 1 0} {
      set rows [lsort -real -index $key $rows]
    }
    lassign [lindex $rows 0] outside_after off_after cells count size
    puts [format "Clock gate %s (%s): %d targets, %.1f ps late at worst, %.1f ps outside their windows; chain of %d cells above it; chosen %d cells taken out and %s (%.1f ps outside after)" \
      $name $original [llength $group] $lateness $outside_before [llength $chain] $count $size $outside_after]
    if { $cells == 0 || $outside_after >= $outside_before - 0.05 } {
      continue
    }
    foreach cell [lrange $chain 0 [expr { $count - 1 }]] {
      remove_chain_buffer $cell
    }
    if { $size != $original } {
      $gate swapMaster [[ord::get_db] findMaster $size]
    }
    incr changed $cells
  }
  return $changed
}
