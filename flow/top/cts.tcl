# Top clock tree
#
# Reads 4_place.odb, the SDC and the views of the kit, the SRAM and the tile
# at every corner. Takes the map SRAMs' clock pins and the root gates off the
# clock net, builds an H-tree of its own for the root gates, puts each
# column's registers on a buffer at the column's tap of that tree, and puts
# the lane input registers on a balanced tree of buffers of their own. Has
# the tree builder build the tree of the top's other registers and stage
# gates from the clock port's buffer, then joins the root gates' tree and
# the lane branch to the port buffer, moves each leaf buffer of the
# register tree to the middle of its flops, and clocks each SRAM by a
# buffer of its own beside the leaf buffer of the register tree nearest to
# it. Pads the register tree with delay buffers until every branch arrives
# with the latest and the bus-stage registers, which launch into the
# tiles, arrive with the tiles' flops on average (the clock at the tile pin
# plus the tile's own insertion delay from its view), and the lane input
# registers 15 ps ahead of the mean of all the top's registers, with the
# procedures of
# flow/top/clock_balance.tcl. Reads the SDC again with the tree built,
# repairs setup at SS and hold at FF, and legalises. Writes 4_cts.odb and
# reports/cts_*.txt, with the balance at every corner in
# reports/cts_balance.txt.

source $::env(FLOW_SCRIPTS)/common.tcl
load_checkpoint 4_place.odb

# The scan flops' SE pins exist from here on: check the constraints again
check_constraints cts
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
source $::env(LEVEL_DIR)/clock_balance.tcl

# Release the port buffers, root gates and their enable cells, which the
# placement stage fixed in place, so that legalisation can make room when a
# repair of this stage or the next resizes one; a fixed port buffer that
# global-route repair had sized up overlapped its neighbour (DPL-0005)
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "FIRM" && [[$inst getMaster] getType] != "CORE_WELLTAP"
       && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# The clock port's buffer and the net that it drives
find_port_buffer

# Take the SRAMs' clock pins off the tree builder's view: on one net with
# the registers it would put them on a macro tree of their own, clocked well
# ahead of the registers that their pins face
set sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $sram_master } {
    set iterm [$inst findITerm $sram_clock_pin]
    if { [$iterm getNet] != $root_net } {
      error "the clock of [$inst getName] does not come from the clock port's buffer"
    }
    $iterm disconnect
    lappend sram_clocks $iterm
  }
}

# Root gates, one beside each tile's clock pin. Each drives the tile's
# clock pin, 8 fF in the tile's view, where ICGx1 from synthesis gives a slow
# edge, so it is sized up. Their enable flops stay on
# the register tree: clocked on the gates' early branch, they would lose the
# gate's delay and the tile's insertion delay on their inputs, which come
# with the top's reset across the spine through logic; clocked with the
# registers, they lose it on the local wire to the gate instead.
set root_gate_cell ICGx4_ASAP7_75t_R
set tiles {}
set root_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $tile_master } {
    continue
  }
  set gate [driver_of [[$inst findITerm $clock_port] getNet]]
  if { $gate == "NULL" || [[$gate getMaster] getName] != [lindex $kit_icg 0] } {
    error "the clock of [$inst getName] does not come from a clock gate"
  }
  $gate swapMaster [[ord::get_db] findMaster $root_gate_cell]
  set iterm [$gate findITerm [lindex $kit_icg 2]]
  if { [$iterm getNet] != $root_net } {
    error "[pin_name $iterm] does not take the clock from the clock port's buffer"
  }
  $iterm disconnect
  lappend root_pins $iterm
  lappend tiles $inst
}
puts "Took [llength $sram_clocks] SRAM clock pins and [llength $root_pins] root gate clock pins off the clock net"

# Root gates' tree, built here and not by the tree builder: as a branch of
# the register tree, the builder's latency balancer would delay every
# register to match this long branch, and a second run of the builder in
# one session stops (CTS-0065). It is an H-tree along the spine's middle,
# symmetric about the middle of the eight columns: a trunk from a driver
# beside the port buffer to the middle, a buffer at the middle of each half,
# quarter and eighth, and one at each column for its two root gates. Its
# driver joins the port buffer after the register tree is built, so that the
# tree builder never sees it.
#
# Every segment is repeated at equal spacing, so that the tree's delay,
# like the padded register tree's, lies in cells. With buffers only at the
# branch points, the long wires of the first routed top took 48 to 112 ps
# a stage at FF, barely less than at SS, so the tiles' clock lagged the
# registers at FF by the difference and their inputs failed hold.
set tile_low {}
set tile_high {}
foreach tile $tiles {
  set box [$tile getBBox]
  if { [$tile getOrient] == "R0" } {
    lappend tile_high [$box yMin]
  } else {
    lappend tile_low [$box yMax]
  }
}
set spine_middle [expr { ([tcl::mathfunc::max {*}$tile_low] + [tcl::mathfunc::min {*}$tile_high]) / 2 }]
set column_pins [dict create]
foreach tile $tiles gate_pin $root_pins {
  lassign [center [$tile findITerm $clock_port]] x
  dict lappend column_pins $x $gate_pin
}
set tree_buffers 0
proc tree_buffer { x input_net { y "" } } {
  global block root_gate_tree_buffer spine_middle tree_buffers kit_buffer
  if { $y == "" } {
    set y $spine_middle
  }
  set master [[ord::get_db] findMaster $root_gate_tree_buffer]
  set inst [odb::dbInst_create $block $master root_gate_tree_$tree_buffers]
  set net [odb::dbNet_create $block root_gate_tree_net_$tree_buffers]
  incr tree_buffers
  $net setSigType CLOCK
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  if { $input_net != "NULL" } {
    [$inst findITerm [lindex $kit_buffer 1]] connect $input_net
  }
  [$inst findITerm [lindex $kit_buffer 2]] connect $net
  return $inst
}

# Repeat the wire from x_from to x_to in equal steps of at most the
# repeater spacing, on the row at y (the spine's middle by default);
# returns the net that reaches x_to
proc tree_repeaters { x_from x_to input_net { y "" } } {
  global root_gate_repeater_step
  set length [expr { abs($x_to - $x_from) }]
  set segments [expr { max(1, int(ceil($length / double([ord::microns_to_dbu $root_gate_repeater_step])))) }]
  set net $input_net
  for { set index 1 } { $index < $segments } { incr index } {
    set x [expr { $x_from + ($x_to - $x_from) * $index / double($segments) }]
    set net [[[tree_buffer $x $net $y] getFirstOutput] getNet]
  }
  return $net
}
set column_nets [dict create]
proc tree_branch { columns input_net x_from { y_from "" } } {
  global column_pins column_nets
  set x [expr { ([lindex $columns 0] + [lindex $columns end]) / 2 }]
  set net [tree_repeaters $x_from $x $input_net $y_from]
  set net [[[tree_buffer $x $net] getFirstOutput] getNet]
  if { [llength $columns] == 1 } {
    foreach iterm [dict get $column_pins [lindex $columns 0]] {
      $iterm connect $net
    }
    dict set column_nets [lindex $columns 0] $net
    return
  }
  set half [expr { [llength $columns] / 2 }]
  tree_branch [lrange $columns 0 [expr { $half - 1 }]] $net $x
  tree_branch [lrange $columns $half end] $net $x
}
set columns [lsort -integer [dict keys $column_pins]]
lassign [$port_buffer getLocation] x y
set driver_x [expr { $x + [[$port_buffer getMaster] getWidth] / 2 }]
# The trunk, from the driver to the middle, runs root_gate_trunk_rows
# rows north of the branches, so that its wires do not lie beside the
# west half's
set trunk_y [expr { $spine_middle + $root_gate_trunk_rows * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set root_gate_buffer [tree_buffer $driver_x NULL $trunk_y]
tree_branch $columns [[$root_gate_buffer getFirstOutput] getNet] $driver_x $trunk_y
detailed_placement
puts "Built the root gates' tree of $tree_buffers buffers over [llength $columns] columns"

# Column registers: the registers that drive one column's tiles alone, the
# valid, framing and reset flops of its two tiles and the enable flops of
# its two root gates. Each column's get a buffer of their own on the
# column's tap of the root gates' tree, so that they share the tiles' clock
# path up to the tap and differ from them only in cells: the tap's root
# gate and the tile's own tree against a chain of delay buffers. On leaves
# of the register tree, whose branches out to the columns run on long
# wires, they arrived 60 ps after the bus-stage registers' mean at FF but
# 35 ps at SS (top-cts-3), and 97 ps against 74 ps on global routes.
set column_of [dict create]
foreach tile $tiles gate_pin $root_pins {
  lassign [center [$tile findITerm $clock_port]] x
  set found {}
  foreach iterm [$tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL"
         && ([string match bus_valid* $pin] || $pin in {bus_sof bus_eof rst_n}) } {
      lappend found {*}[registers_behind [$iterm getNet]]
    }
  }
  lappend found {*}[registers_behind [[[$gate_pin getInst] findITerm [lindex $kit_icg 1]] getNet]]
  foreach name [lsort -unique $found] {
    dict lappend column_of $name $x
  }
}
set column_registers [dict create]
dict for { name xs } $column_of {
  if { [llength [lsort -unique $xs]] == 1 } {
    dict lappend column_registers [lindex $xs 0] $name
  }
}
# A column's registers that lie more than column_cluster_gap_um apart in
# x get a buffer each: the root gates' enable flops sit beside the gates,
# and in column 7 the other registers 80 um to the west, where one buffer
# between them clocked the enable flops 50 ps late at SS (top-cts-4)
set column_cluster_gap_um 25
set column_index 0
foreach x $columns {
  if { ![dict exists $column_registers $x] } {
    error "no registers drive the tiles of the column at x [ord::dbu_to_microns $x] alone"
  }
  set placed [lsort -integer -index 1 [lmap name [dict get $column_registers $x] {
    list $name {*}[center [[$block findInst $name] findITerm CLK]]
  }]]
  set clusters {}
  set cluster {}
  set last_x ""
  foreach item $placed {
    if { $last_x != "" && [lindex $item 1] - $last_x > [ord::microns_to_dbu $column_cluster_gap_um] } {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $item
    set last_x [lindex $item 1]
  }
  lappend clusters $cluster
  set cluster_index 0
  foreach cluster $clusters {
    set net [odb::dbNet_create $block column_clock_${column_index}_$cluster_index]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      lassign $item name reg_x reg_y
      set clock [[$block findInst $name] findITerm CLK]
      if { [$clock getNet] != $root_net } {
        error "the column register $name is not clocked from the clock port's buffer"
      }
      $clock disconnect
      $clock connect $net
      incr sum_x $reg_x
      incr sum_y $reg_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] \
      column_clock_buffer_${column_index}_$cluster_index]
    $buffer setLocation [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm [lindex $kit_buffer 1]] connect [dict get $column_nets $x]
    [$buffer findITerm [lindex $kit_buffer 2]] connect $net
    puts "Column $column_index: [llength $cluster] registers on [$buffer getName]"
    incr cluster_index
  }
  incr column_index
}
detailed_placement

# Lane input registers, the top's port registers, each the flop that a
# track port reaches through its port buffer, get a local tree of their own
# at the west edge, as a branch of the register tree. Left to the tree
# builder's H-tree they hung on leaves at the end of long repeated wires,
# whose delay shrinks less from SS to FF than that of cells, so at FF they
# arrived up to 60 ps after the registers' mean and their inputs failed hold.
find_lane_registers
set lane_net [odb::dbNet_create $block lane_clock]
$lane_net setSigType CLOCK
set sum_x 0
set sum_y 0
set lane_count 0
foreach name $lane_registers {
  set clock [[$block findInst $name] findITerm CLK]
  if { [$clock getNet] != $root_net } {
    # A port register behind a clock gate stays on the gate's branch
    puts "Port register $name is clocked through a gate and stays on its branch"
    continue
  }
  $clock disconnect
  $clock connect $lane_net
  lassign [center $clock] x y
  incr sum_x $x
  incr sum_y $y
  incr lane_count
}
set lane_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] lane_clock_buffer]
$lane_buffer setLocation [expr { $sum_x / $lane_count }] [expr { $sum_y / $lane_count }]
$lane_buffer setPlacementStatus PLACED
[$lane_buffer findITerm [lindex $kit_buffer 2]] connect $lane_net

# The lane branch's tree below lane_clock_buffer, built here rather than by
# the tree builder: a balanced binary tree by bisection, each node a buffer
# at the middle of its registers, each half split again across its longer
# side, until a leaf holds at most lane_leaf_size registers. Every register
# then has the same number of buffers above it and short wires between
# them, so that the branch's delay lies in cells and scales across corners
# like the padded register tree. Built by the tree builder, its wires up
# and down the west edge grew 121 ps at SS from the tree stage's estimate to
# global routes, against 79 ps for the tiles (top-cts-6 to top-grt-6), and
# shrank less from SS to FF: the lanes went from 8.6 ps before the
# bus-stage registers at SS to 15.4 ps after them at FF (top-grt-8), and
# their inputs failed hold at FF by 30.5 ps (top-signoff-2). The branch
# stays off the tree builder's net until the register tree is built.
set lane_tree_buffers 0
proc lane_tree_node { sinks input_net depth } {
  global block lane_tree_buffers lane_tree_buffer lane_leaf_buffer kit_buffer
  set master [[ord::get_db] findMaster [expr { $depth == 0 ? $lane_leaf_buffer : $lane_tree_buffer }]]
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set inst [odb::dbInst_create $block $master lane_tree_$lane_tree_buffers]
  set net [odb::dbNet_create $block lane_tree_net_$lane_tree_buffers]
  incr lane_tree_buffers
  $net setSigType CLOCK
  $inst setLocation [expr { $sum_x / [llength $sinks] - [$master getWidth] / 2 }] \
    [expr { $sum_y / [llength $sinks] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  [$inst findITerm [lindex $kit_buffer 1]] connect $input_net
  [$inst findITerm [lindex $kit_buffer 2]] connect $net
  if { $depth == 0 } {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  lane_tree_split $sinks $net [expr { $depth - 1 }]
}
proc lane_tree_split { sinks net depth } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr { [llength $sorted] / 2 }]
  lane_tree_node [lrange $sorted 0 [expr { $half - 1 }]] $net $depth
  lane_tree_node [lrange $sorted $half end] $net $depth
}
set lane_sinks {}
foreach iterm [$lane_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend lane_sinks [list $iterm {*}[center $iterm]]
  }
}
set lane_depth 0
while { [llength $lane_sinks] > $lane_leaf_size * (1 << $lane_depth) } {
  incr lane_depth
}
foreach sink $lane_sinks {
  [lindex $sink 0] disconnect
}
# lane_clock_buffer drives the two halves; each half is a subtree of
# lane_depth levels whose last level are the leaves
if { $lane_depth == 0 } {
  foreach sink $lane_sinks {
    [lindex $sink 0] connect $lane_net
  }
} else {
  lane_tree_split $lane_sinks $lane_net [expr { $lane_depth - 1 }]
}
detailed_placement
puts "Put [llength $lane_registers] lane input registers on a tree of their own: $lane_tree_buffers buffers, [expr { 1 << $lane_depth }] leaves"

# Clock buffers are RVT (Specification, section Vt plan), also those that
# the tree builder adds to repair long wires and as dummy loads
set other_flavours [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]
set_dont_use $other_flavours

# Build the register tree from the port buffer, then join the root gates'
# tree and the lane branch to the port buffer.
#
# -no_insertion_delay: the builder takes the stage gates' clock pins for
# macros, builds them a tree apart from the registers' and delays the
# registers' tree to match theirs; in top-route-3 that was a chain of 41
# BUFx12 ahead of the registers' tree, which global routes read 80.6 ps
# slower at TT than the extracted wires (about 2 ps a stage), the largest
# part of the 46 ps by which the registers stood before the tiles' flops
# once extracted. (-delay_buffer_derate 0 leaves that chain in this
# build.) The gates' pins then join the registers' tree, and the siblings'
# balance below pads the earlier branches with chains of cts_chain_cell.
# -apply_ndr none: the builder's double-spaced upper nets read 4.1 ps a
# stage slower at TT on global routes than extracted, against 1.1 ps for
# the nets without the rule (a scratch probe on top-route-3).
# -dont_use_dummy_load, -tree_buf and -sink_clustering_buffer BUFx8: the
# builder's 340 BUFx12 and 186 dummy loads took 2.47 mW of the tree's
# 4.14 mW at TT (default activity, placement estimates, scratch runs of
# the tree stage on top-route-3's placement); with BUFx8 and no dummy
# loads they take 2.13 mW, and the tree 3.85 mW against 4.48 mW for
# top-route-3's tree built the earlier way. The siblings' balance takes
# the skew that the dummy loads evened out.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay -apply_ndr none \
  -dont_use_dummy_load -tree_buf $cts_leaf_buffer -sink_clustering_buffer $cts_leaf_buffer
report_cts -out_file $out/reports/cts_tree.txt
[$root_gate_buffer findITerm [lindex $kit_buffer 1]] connect $root_net
[$lane_buffer findITerm [lindex $kit_buffer 1]] connect $root_net
unset_dont_use $other_flavours
set_repair_dont_use

# Move each leaf buffer of the register tree, whose loads are all flops,
# to the middle of its flops. The tree builder left the leaf buffer of 16
# lane-projection flops 37 to 90 um east of them, and its leaf net's long
# wire gave their clock pins 137.3 ps of slew at TT (top-signoff-2),
# against 60 ps. A buffer nearer than leaf_move_um to that middle stays.
set leaf_move_um 10
set moved_leaves 0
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
    expr { [[[$iterm getInst] getMaster] isSequential] && [[$iterm getInst] findITerm [lindex $kit_icg 3]] == "NULL" ? $iterm : [continue] }
  }]
  if { [llength $sinks] == 0 || [llength $sinks] != [llength $loads] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set mid_x [expr { $sum_x / [llength $sinks] }]
  set mid_y [expr { $sum_y / [llength $sinks] }]
  lassign [center [$driver getFirstOutput]] x y
  if { abs($x - $mid_x) + abs($y - $mid_y) <= [ord::microns_to_dbu $leaf_move_um] } {
    continue
  }
  set master [$driver getMaster]
  $driver setLocation [expr { $mid_x - [$master getWidth] / 2 }] [expr { $mid_y - [$master getHeight] / 2 }]
  $driver setPlacementStatus PLACED
  puts [format "Moved leaf buffer %s by %.1f um to the middle of its %d flops" [$driver getName] \
    [ord::dbu_to_microns [expr { abs($x - $mid_x) + abs($y - $mid_y) }]] [llength $sinks]]
  incr moved_leaves
}
detailed_placement
puts "Moved $moved_leaves leaf buffers of the register tree to their flops"

# Hang each SRAM on the leaf net of the register tree whose driver is
# nearest its clock pin, among the tree's buffers that drive registers and
# lie above no clock gate
proc is_ungated { net } {
  global port_buffer kit_buffer_pattern kit_buffer
  while { [set driver [driver_of $net]] != "NULL" } {
    if { $driver == $port_buffer } {
      return 1
    }
    if { ![regexp $kit_buffer_pattern [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm [lindex $kit_buffer 1]] getNet]
  }
  return 0
}
set root_gate_nets [lsort -unique [lmap iterm $root_pins { $iterm getNet }]]
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [lsearch -exact $root_gate_nets $net] >= 0 } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" || $driver == $port_buffer || ![regexp $kit_buffer_pattern [[$driver getMaster] getName]] } {
    continue
  }
  # The lane branch and the column registers' buffers are aligned apart
  # from the register tree; hung beside a column register's buffer, ahead
  # of the pads that bring it to the tiles' flops, an SRAM was clocked
  # about 300 ps before the register tree at SS, and the reset's paths into
  # it missed setup by 31 ps (scratch run of the top)
  if { [string match lane_tree_* [$driver getName]] || [string match column_clock_buffer_* [$driver getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [[$load getMaster] isSequential] && [$load findITerm [lindex $kit_icg 3]] == "NULL" } {
      if { [is_ungated $net] } {
        lappend leaves [list $net [center [$driver findITerm [lindex $kit_buffer 2]]]]
      }
      break
    }
  }
}
# Each SRAM gets a buffer of its own, of the leaf buffer's cell, beside the
# leaf buffer and fed from the same net, so that the SRAM's long wire and
# pin load stay off the registers' leaf net and the SRAM is clocked with
# the registers. Hung on the leaf net itself, two SRAMs 50 to 70 um away
# slowed a leaf of bus-stage registers to 90.6 ps of clock slew at TT
# (top-signoff-1p), against 60 ps.
set sram_buffers 0
foreach iterm $sram_clocks {
  lassign [center $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net place
    lassign $place leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $net]
    }
  }
  if { $best == "" } {
    error "no ungated leaf net of the register tree for [pin_name $iterm]"
  }
  set leaf_driver [driver_of [lindex $best 1]]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buffer_$sram_buffers]
  set net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
  incr sram_buffers
  $net setSigType CLOCK
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [lindex $kit_buffer 1]] connect [[$leaf_driver findITerm [lindex $kit_buffer 1]] getNet]
  [$buffer findITerm [lindex $kit_buffer 2]] connect $net
  $iterm connect $net
  puts [format "Clocked %s by %s beside the driver of %s, %.1f um away" [pin_name $iterm] [$buffer getName] \
    [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tile insertion from the views, the tree's roots and the registers that
# launch into the tiles
read_tile_insertion
find_tree_roots
mark_port_registers
find_column_registers
set bus_registers [bus_stage_registers]

# Delay of an inner cell of the chains at every corner, from a first chain
# of three at the root, which moves every register alike: its end, which
# drives the root's loads, and two cells of the tracking kind, whose delay
# the alignments count by until chains of their own stand
pad [root_loads] 3 $cts_track_cell
estimate_parasitics -placement
measure_pad_delay
if { $step < 5 } {
  error "an inner chain cell delays by [format %.1f $step] ps, too little to pad with"
}

# Siblings to the latest, and the bus-stage registers' mean to the tiles'
# flops. An earlier version aligned the latest register with the tiles'
# flops, which left the bus-stage registers 44 to 55 ps before them
# (top-grt-2) and their paths into the tiles short of hold at FF.
set inserted [expr { 3 + [balance_siblings $cts_pad_rounds { estimate_parasitics -placement }] }]

# The buffer at the root drives the whole tree, so it is slower than a
# buffer inside a chain, which drives the next: 48.4 ps against about 20
# ps at SS. Measured on the siblings' chains, the alignments below count
# whole buffers of the chains they build. Without chains the root's
# figure stands.
if { [catch { measure_pad_delay } message] } {
  puts "Delay buffer: $message; the root's figure stands"
}
incr inserted [align_root { estimate_parasitics -placement }]

# Hang the lane branch on the register tree, at the net within
# lane_tap_reach_um of the lane buffer that reaches the lanes' aim with
# the least delay of the branch's own, and no less than lane_tap_spare_ps
# at SS and none at FF, so that the later stages can take cells out as
# well as add them; the nearest such net when none lies within reach.
# The net's driver is a buffer of the tree builder's tree above no clock
# gate. The lanes then share the registers' path up to the tap: the track
# inputs' budgets count from a register of that tree, and the lanes track
# its mean from corner to corner. Fed from the port buffer, as up to
# top-route-10, the branch needed a chain of 27 BUFx4 and a BUFx8 (842 ps
# at SS) that ran at idle, and the lanes moved 42 ps against the
# registers' mean from SS to FF (clock report of top-route-10).
proc lane_tap_candidates { } {
  global block kit_buffer_pattern kit_buffer lane_buffer
  # The net that feeds the branch now, behind the root's chain
  set candidates [list [[$lane_buffer findITerm [lindex $kit_buffer 1]] getNet]]
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [driver_of $net]
    if { $driver == "NULL" || ![string match clkbuf_* [$driver getName]]
         || ![regexp $kit_buffer_pattern [[$driver getMaster] getName]] || ![is_ungated $net] } {
      continue
    }
    lappend candidates $net
  }
  return $candidates
}
proc tap_lanes { } {
  global lane_buffer kit_buffer kit_corners port_register_lead_ps
  global lane_tap_reach_um lane_tap_spare_ps lane_tap_step_um buffer_delay
  set input [$lane_buffer findITerm [lindex $kit_buffer 1]]
  lassign [center $input] lane_x lane_y
  # The lane branch's own delay, from its buffer's input to its registers,
  # and the arrival that its input needs at every corner. The registers'
  # mean takes in the lanes, which stand hundreds of ps early until the
  # branch is aligned: the aim counts from the mean of the others, M_o, as
  # the mean M that the lanes at M less the lead will give, M_o less the
  # lead times the lanes' share over the others'.
  global lane_registers
  array set is_lane {}
  foreach name $lane_registers {
    set is_lane([get_full_name [get_cells $name]]) 1
  }
  set others {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    if { [get_property $pin arrival_max_rise] != "" && ![info exists is_lane([get_full_name [get_cells -of_objects $pin]])] } {
      lappend others $pin
    }
  }
  set share [expr { [llength $lane_registers] / double([llength $others]) }]
  set aim [dict create]
  foreach corner $kit_corners {
    set own [expr { [mean [lane_arrivals $corner]] - [clock_arrival [get_pins [pin_name $input]] $corner] }]
    set others_mean [mean [lmap pin $others { clock_arrival $pin $corner }]]
    dict set aim $corner [expr { $others_mean - $port_register_lead_ps * (1 + $share) - $own }]
  }
  set best ""
  set nearest ""
  foreach net [lane_tap_candidates] {
    set driver [driver_of $net]
    set output [get_pins [$driver getName]/[lindex $kit_buffer 2]]
    lassign [center [$driver findITerm [lindex $kit_buffer 2]]] x y
    set distance [ord::dbu_to_microns [expr { abs($x - $lane_x) + abs($y - $lane_y) }]]
    # The need less the repeaters that the wire from this net will take
    set repeaters [expr { max(0, int(ceil($distance / double($lane_tap_step_um))) - 1) }]
    set need [dict create]
    foreach corner $kit_corners {
      dict set need $corner [expr { [dict get $aim $corner] - [clock_arrival $output $corner] - $repeaters * $buffer_delay($corner) }]
    }
    if { [dict get $need SS] < $lane_tap_spare_ps || [dict get $need FF] < 0 } {
      continue
    }
    set item [list $net $need $distance]
    if { $nearest == "" || $distance < [lindex $nearest 2] } {
      set nearest $item
    }
    if { $distance <= $lane_tap_reach_um && ($best == "" || [dict get $need SS] < [dict get [lindex $best 1] SS]) } {
      set best $item
    }
  }
  puts [format "Lane tap: %d candidate nets, %s within %.0f um and early enough" [llength [lane_tap_candidates]] \
    [expr { $best == "" ? "none" : "some" }] $lane_tap_reach_um]
  if { $best == "" } {
    set best $nearest
  }
  if { $best == "" } {
    error "no net of the register tree arrives early enough to feed the lane branch"
  }
  lassign $best net need distance
  $input disconnect
  $input connect $net
  # The estimator learns of the new connection before insert_buffer, which
  # otherwise stops with EST-0104
  estimate_parasitics -placement
  # Repeaters along the wire from the tap, every lane_tap_step_um (their
  # delay is counted in the need above): on top-route-11's first routed database the tap stood 144 um from the
  # lane buffer, whose wire took 75.7 ps at FF with the buffer, about as
  # much as at SS, so that the lanes came 22 ps later against the
  # registers' mean at FF than at SS and the track inputs missed hold at
  # FF by 57 ps behind one hold cell, with too little setup at SS for more
  global cts_track_cell
  lassign [center [[driver_of $net] findITerm [lindex $kit_buffer 2]]] tap_x tap_y
  set repeaters [expr { max(0, int(ceil($distance / double($lane_tap_step_um))) - 1) }]
  set load $input
  for { set index 1 } { $index <= $repeaters } { incr index } {
    set share [expr { $index / double($repeaters + 1) }]
    set x [ord::dbu_to_microns [expr { round($lane_x + $share * ($tap_x - $lane_x)) }]]
    set y [ord::dbu_to_microns [expr { round($lane_y + $share * ($tap_y - $lane_y)) }]]
    insert_buffer -buffer_cell $cts_track_cell -net [get_nets [[$load getNet] getName]] -load_pins [get_pins [pin_name $load]] \
      -location [list $x $y] -buffer_name clock_delay -net_name clock_delay_net
    set load [[driver_of [$load getNet]] findITerm [lindex $kit_buffer 1]]
  }
  puts [format "Lane branch on %s, driven by %s %.1f um away, through %d repeaters; its aim lies %s after the net" \
    [$net getName] [[driver_of $net] getName] $distance $repeaters \
    [join [lmap { corner value } $need { format "%.1f ps at %s" $value $corner }] ", "]]
}
tap_lanes
estimate_parasitics -placement

# Bring the lane input registers to the registers' mean less their lead. The
# rounds pad their branch only to the latest register below the root, up
# to a buffer short of it, which left them 82 ps before the tiles' flops in
# the first routed top, over the 47 ps that sign-off allows the registers
# on port paths about their mean.
incr inserted [align_lanes { estimate_parasitics -placement }]
incr inserted [align_columns { estimate_parasitics -placement }]
puts "Inserted $inserted delay buffers in the clock trees"

# Legalise the delay buffers, which stand where their loads are
detailed_placement
estimate_parasitics -placement
report_balance $out/reports/cts_balance_built.txt

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints placement
report_clock_stage cts_built

# Repair setup, then hold without losing setup
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
estimate_parasitics -placement

report_balance $out/reports/cts_balance.txt
report_clock_stage cts
report_stage cts
write_checkpoint 4_cts.odb
