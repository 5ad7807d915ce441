# Top clock tree
#
# Reads 4_place.odb, the SDC and the views of the kit, the SRAM and the tile
# at every corner. Takes the map SRAMs' clock pins and the root gates off the
# clock net, builds an H-tree of its own for the root gates, puts the lane
# input registers on a local branch, and has the tree builder build the tree
# of the top's registers, stage gates and that branch from the clock port's
# buffer. Joins the root gates' tree to the port buffer and
# hangs each SRAM's clock pin on the leaf net of the register tree nearest
# to it. Pads the register tree with delay buffers until every branch
# arrives with the latest and all arrive with the tiles' flops (the clock at
# the tile pin plus the tile's own insertion delay from its view). Reads the
# SDC again with the tree built, repairs setup at SS and hold at FF, and
# legalises. Writes 4_cts.odb and reports/cts_*.txt.

source $::env(FLOW_SCRIPTS)/common.tcl
load_checkpoint 4_place.odb
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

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

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The clock port's buffer and the net that it drives
set port_net [[$block findBTerm $clock_port] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set root_net [output_net $port_buffer]
if { [llength [$port_net getITerms]] != 1 || ![regexp $kit_buffer_pattern [[$port_buffer getMaster] getName]] } {
  error "the clock port has no port buffer"
}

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
proc tree_buffer { x input_net } {
  global block root_gate_tree_buffer spine_middle tree_buffers kit_buffer
  set master [[ord::get_db] findMaster $root_gate_tree_buffer]
  set inst [odb::dbInst_create $block $master root_gate_tree_$tree_buffers]
  set net [odb::dbNet_create $block root_gate_tree_net_$tree_buffers]
  incr tree_buffers
  $net setSigType CLOCK
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($spine_middle) }]
  $inst setPlacementStatus PLACED
  if { $input_net != "NULL" } {
    [$inst findITerm [lindex $kit_buffer 1]] connect $input_net
  }
  [$inst findITerm [lindex $kit_buffer 2]] connect $net
  return $inst
}

# Repeat the wire from x_from to x_to in equal steps of at most the
# repeater spacing; returns the net that reaches x_to
proc tree_repeaters { x_from x_to input_net } {
  global root_gate_repeater_step
  set length [expr { abs($x_to - $x_from) }]
  set segments [expr { max(1, int(ceil($length / double([ord::microns_to_dbu $root_gate_repeater_step])))) }]
  set net $input_net
  for { set index 1 } { $index < $segments } { incr index } {
    set x [expr { $x_from + ($x_to - $x_from) * $index / double($segments) }]
    set net [[[tree_buffer $x $net] getFirstOutput] getNet]
  }
  return $net
}
proc tree_branch { columns input_net x_from } {
  global column_pins
  set x [expr { ([lindex $columns 0] + [lindex $columns end]) / 2 }]
  set net [tree_repeaters $x_from $x $input_net]
  set net [[[tree_buffer $x $net] getFirstOutput] getNet]
  if { [llength $columns] == 1 } {
    foreach iterm [dict get $column_pins [lindex $columns 0]] {
      $iterm connect $net
    }
    return
  }
  set half [expr { [llength $columns] / 2 }]
  tree_branch [lrange $columns 0 [expr { $half - 1 }]] $net $x
  tree_branch [lrange $columns $half end] $net $x
}
set columns [lsort -integer [dict keys $column_pins]]
lassign [$port_buffer getLocation] x y
set driver_x [expr { $x + [[$port_buffer getMaster] getWidth] / 2 }]
set root_gate_buffer [tree_buffer $driver_x NULL]
tree_branch $columns [[$root_gate_buffer getFirstOutput] getNet] $driver_x
detailed_placement
puts "Built the root gates' tree of $tree_buffers buffers over [llength $columns] columns"

# Lane input registers, the top's port registers, each the flop that a
# track port reaches through its port buffer, get a local tree of their own
# at the west edge, as a branch of the register tree. Left to the tree
# builder's H-tree they hung on leaves at the end of long repeated wires,
# whose delay shrinks less from SS to FF than that of cells, so at FF they
# arrived up to 60 ps after the registers' mean and their inputs failed hold.
set lane_registers {}
set lane_net [odb::dbNet_create $block lane_clock]
$lane_net setSigType CLOCK
set sum_x 0
set sum_y 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^trk[0-9]+_} [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    foreach load [[output_net [$iterm getInst]] getITerms] {
      set flop [$load getInst]
      if { ![$load isInputSignal] || ![[$flop getMaster] isSequential] } {
        continue
      }
      set clock [$flop findITerm CLK]
      if { [$clock getNet] != $root_net } {
        error "the lane input register [$flop getName] is not clocked from the clock port's buffer"
      }
      $clock disconnect
      $clock connect $lane_net
      lassign [center $clock] x y
      incr sum_x $x
      incr sum_y $y
      lappend lane_registers [$flop getName]
    }
  }
}
set lane_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] lane_clock_buffer]
$lane_buffer setLocation [expr { $sum_x / [llength $lane_registers] }] [expr { $sum_y / [llength $lane_registers] }]
$lane_buffer setPlacementStatus PLACED
[$lane_buffer findITerm [lindex $kit_buffer 1]] connect $root_net
[$lane_buffer findITerm [lindex $kit_buffer 2]] connect $lane_net
puts "Put [llength $lane_registers] lane input registers on a tree of their own"

# Clock buffers are RVT (Architecture, section Vt plan), also those that
# the tree builder adds to repair long wires and as dummy loads
set other_flavours [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]
set_dont_use $other_flavours

# Build the register tree from the port buffer, then join the root gates'
# tree to the port buffer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets
report_cts -out_file $out/reports/cts_tree.txt
[$root_gate_buffer findITerm [lindex $kit_buffer 1]] connect $root_net
unset_dont_use $other_flavours
set_repair_dont_use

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
  $iterm connect [lindex $best 1]
  puts [format "Clocked %s from %s, %.1f um from its driver" [pin_name $iterm] [[lindex $best 1] getName] \
    [ord::dbu_to_microns [lindex $best 0]]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrivals (ps) at a corner: the lane input registers and each tile's
# flops, the clock at the tile pin plus the tile's own insertion delay.
# get_property gives the latest arrival over all corners, so the arrival
# of one corner is read from the pin's paths of that corner's scene.
proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}
proc clock_arrival { pin corner } {
  get_property $pin arrival_max_rise
  set iterator [[lindex [$pin vertices] 0] path_iterator rise max]
  set value ""
  while { [$iterator has_next] } {
    set path [$iterator next]
    if { [lindex [$path tag] 1] == $corner } {
      set value [expr { 1e12 * [$path arrival] }]
    }
  }
  $iterator finish
  if { $value == "" } {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return $value
}
proc lane_arrivals { { corner SS } } {
  global lane_registers
  return [lmap name $lane_registers { clock_arrival [get_pins $name/CLK] $corner }]
}
proc tile_arrivals { { corner SS } } {
  global tiles clock_port tile_insertion_ps
  return [lmap tile $tiles {
    expr { [clock_arrival [get_pins [$tile getName]/$clock_port] $corner] + $tile_insertion_ps($corner) }
  }]
}

# The tile's own insertion delay at a corner (ps), from the clock tree path
# arcs of its timing view: the middle of the least and the most, so that the
# spread of the tile's flops lies evenly about the top's registers
proc tile_insertion { corner } {
  global tile_libs
  if { ![dict exists $tile_libs $corner] } {
    error "no timing view of the tile at $corner, so its insertion delay is unknown"
  }
  set file [open [dict get $tile_libs $corner]]
  set text [read $file]
  close $file
  if { ![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit] } {
    error "no time unit in [dict get $tile_libs $corner]"
  }
  set scale [expr { $unit == "ns" ? 1000.0 : 1.0 }]
  foreach bound {min max} {
    set pattern {timing_type\s*:\s*BOUND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
    set pattern [string map [list BOUND $bound] $pattern]
    if { ![regexp $pattern $text -> value($bound)] } {
      error "no ${bound}_clock_tree_path arc in [dict get $tile_libs $corner]"
    }
  }
  return [expr { $scale * ($value(min) + $value(max)) / 2 }]
}
foreach corner $kit_corners {
  set tile_insertion_ps($corner) [tile_insertion $corner]
  puts [format "Tile insertion delay at %s from its view: %.1f ps" $corner $tile_insertion_ps($corner)]
}

# Pad the register tree to a common target, top-down: every net of the tree
# below the port buffer, through buffers and clock gates, is a node whose
# latest sink (register or SRAM) sets its arrival. A node later than its
# siblings sets its parent's arrival; each earlier node gets a chain of
# delay buffers ahead of its driver for the difference, and the root a chain
# for the rest up to the target. Sinks that share a net with the tree's
# buffers are padded as one group. The target is the tiles' flops, unless
# a register arrives later, in which case the root gates' tree is delayed
# to it instead. Each round times the tree afresh and inserts only whole
# buffers below the need, so the arrivals approach the target from below;
# rounding up instead made the two trees chase each other upward.
proc is_tree_cell { inst } {
  global kit_buffer_pattern kit_icg
  return [expr { [regexp $kit_buffer_pattern [[$inst getMaster] getName]]
                 || [$inst findITerm [lindex $kit_icg 3]] != "NULL" }]
}
# The lane input registers are padded to arrive this much (ps) ahead of the
# others at SS, which shortens the hold delay that their inputs need at FF
set port_register_lead_ps 10
array set port_register {}
foreach name $lane_registers {
  set port_register($name) 1
}
proc arrival { iterm } {
  global port_register port_register_lead_ps
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if { [info exists port_register([[$iterm getInst] getName])] } {
    set value [expr { $value + $port_register_lead_ps }]
  }
  return $value
}

# Latest sink arrival below a net, and the pads needed below it, as
# {arrival {{load_pins need} ...}}; a need is relative to the net's arrival
proc plan_net { net } {
  global root_gate_buffer kit_icg
  set direct {}
  set children {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { $inst == $root_gate_buffer } {
      continue
    }
    set master [$inst getMaster]
    if { [is_tree_cell $inst] && ![$master isSequential] || [$inst findITerm [lindex $kit_icg 3]] != "NULL" } {
      set output [[$inst getFirstOutput] getNet]
      if { $output == "NULL" } {
        continue
      }
      lassign [plan_net $output] latest pads
      if { $latest > -1e9 } {
        lappend children [list [list $iterm] $latest $pads]
      }
    } elseif { [$master isSequential] || [$master isBlock] } {
      lappend direct $iterm
    }
  }
  if { [llength $direct] > 0 } {
    set latest [tcl::mathfunc::max {*}[lmap iterm $direct { arrival $iterm }]]
    if { [llength $children] > 0 } {
      lappend children [list $direct $latest {}]
    } else {
      return [list $latest {}]
    }
  }
  if { [llength $children] == 0 } {
    return [list -1e9 {}]
  }
  set latest [tcl::mathfunc::max {*}[lmap child $children { lindex $child 1 }]]
  set pads {}
  foreach child $children {
    lassign $child pins child_latest child_pads
    lappend pads [list $pins [expr { $latest - $child_latest }]]
    lappend pads {*}$child_pads
  }
  return [list $latest $pads]
}

# The nets take a name of their own: insert_buffer numbers buffer and net
# from one count, so a shared name gave 79 nets an instance's name, and
# OpenSTA's SPEF reader then dropped their resistors in the flat timing of
# an earlier clock-tree database of the top
proc pad { pins count } {
  global cts_delay_buffer
  lassign [center [lindex $pins 0]] x y
  for { set stage 0 } { $stage < $count } { incr stage } {
    insert_buffer -buffer_cell $cts_delay_buffer -net [get_nets [[[lindex $pins 0] getNet] getName]] \
      -load_pins [lmap iterm $pins { get_pins [pin_name $iterm] }] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay -net_name clock_delay_net
  }
}

proc root_loads { } {
  global root_net root_gate_buffer
  return [lmap iterm [$root_net getITerms] {
    expr { [$iterm isInputSignal] && [$iterm getInst] != $root_gate_buffer ? $iterm : [continue] }
  }]
}

# Delay of one buffer of the chains at every corner, from a first one at
# the root, which moves every register alike
foreach corner $kit_corners {
  set before($corner) [mean [lane_arrivals $corner]]
}
pad [root_loads] 1
estimate_parasitics -placement
foreach corner $kit_corners {
  set buffer_delay($corner) [expr { [mean [lane_arrivals $corner]] - $before($corner) }]
  puts [format "Delay buffer: %.1f ps at %s" $buffer_delay($corner) $corner]
}
set step $buffer_delay(SS)
if { $step < 5 } {
  error "a delay buffer delays the register tree by [format %.1f $step] ps, too little to pad with"
}

# Whole buffers that come nearest a delay given at every corner (ps): the
# count whose worst corner is least off, so that a tree whose delay shrinks
# less from SS to FF than a buffer's is balanced between the corners, not
# at SS alone
proc whole_buffers { need } {
  global buffer_delay kit_corners
  set middle [expr { int(round([dict get $need SS] / $buffer_delay(SS))) }]
  set best ""
  for { set count [expr { $middle - 2 }] } { $count <= $middle + 2 } { incr count } {
    set error [tcl::mathfunc::max {*}[lmap corner $kit_corners {
      expr { abs([dict get $need $corner] - $count * $buffer_delay($corner)) }
    }]]
    if { $best == "" || $error < [lindex $best 1] } {
      set best [list $count $error]
    }
  }
  return [lindex $best 0]
}

# Latest arrival at every corner among the registers below the root, the
# lane input registers apart, which are padded on their own below
proc latest_registers { } {
  global port_register kit_corners
  set latest [dict create]
  foreach corner $kit_corners {
    dict set latest $corner -1e9
  }
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    if { [info exists port_register([get_full_name [get_cells -of_objects $pin]])]
         || [get_property $pin arrival_max_rise] == "" } {
      continue
    }
    foreach corner $kit_corners {
      dict set latest $corner [expr { max([dict get $latest $corner], [clock_arrival $pin $corner]) }]
    }
  }
  return $latest
}

set inserted 1
for { set round 0 } { $round < $cts_pad_rounds } { incr round } {
  lassign [plan_net $root_net] latest pads
  set tile_mean [mean [tile_arrivals]]
  set root_need [dict create]
  dict for { corner value } [latest_registers] {
    dict set root_need $corner [expr { [mean [tile_arrivals $corner]] - $value }]
  }
  set count 0
  foreach item $pads {
    lassign $item pins need
    if { $need > $cts_balance_tolerance_ps } {
      set stages [expr { int($need / $step) }]
      pad $pins $stages
      incr count $stages
    }
  }

  # The two trees' roots take the whole number of buffers nearest at every
  # corner, since every register moves with the first and every tile with
  # the second
  set stages [whole_buffers $root_need]
  if { $stages > 0 } {
    pad [root_loads] $stages
  } elseif { $stages < 0 } {
    pad [list [$root_gate_buffer findITerm [lindex $kit_buffer 1]]] [expr { -$stages }]
  }
  incr count [expr { abs($stages) }]
  estimate_parasitics -placement
  incr inserted $count
  puts [format "Round %d: latest register %.1f ps, tile flops %.1f ps at SS; tiles after the latest register by %s; %d delay buffers" \
    $round $latest $tile_mean [join [lmap { corner value } $root_need { format "%.1f ps at %s" $value $corner }] ", "] $count]
  if { $count == 0 } {
    break
  }
}

# Bring the lane input registers to the tiles' flops, to the nearest whole
# buffer. The rounds pad their branch only to the latest register below the
# root, up to a buffer short of it, which left them 82 ps before the tiles'
# flops in the first routed top, over the 47 ps that sign-off allows the
# registers on port paths about their mean.
set lane_need [dict create]
foreach corner $kit_corners {
  dict set lane_need $corner [expr { [mean [tile_arrivals $corner]] - $port_register_lead_ps - [mean [lane_arrivals $corner]] }]
}
set lane_stages [expr { max(0, [whole_buffers $lane_need]) }]
if { $lane_stages > 0 } {
  pad [list [$lane_buffer findITerm [lindex $kit_buffer 1]]] $lane_stages
  estimate_parasitics -placement
  incr inserted $lane_stages
}
puts [format "Lane input registers: before the tiles' flops less the lead by %s; %d delay buffers" \
  [join [lmap { corner value } $lane_need { format "%.1f ps at %s" $value $corner }] ", "] $lane_stages]
puts "Inserted $inserted delay buffers in the clock trees"

# Legalise the delay buffers, which stand where their loads are
detailed_placement
estimate_parasitics -placement

# Top registers that feed the tiles' bus inputs through logic and repeaters
proc bus_stage_registers { } {
  global tiles
  set registers {}
  set seen [dict create]
  set nets {}
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if { [$iterm isInputSignal] && [string match bus_* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if { $driver == "NULL" || [[$driver getMaster] isBlock] } {
      continue
    }
    if { [[$driver getMaster] isSequential] } {
      lappend registers [$driver getName]
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $registers]
}

# Report the balance at every corner
proc report_balance { file } {
  global tiles kit_corners tile_insertion_ps
  set bus_registers [bus_stage_registers]
  set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
  set report [open $file w]
  foreach corner $kit_corners {
    set lanes [lane_arrivals $corner]
    set tile_values [tile_arrivals $corner]
    set port_mean [mean [concat $lanes $tile_values]]
    puts $report [format "Clock arrival at %s (ps), tiles with their own insertion delay of %.1f ps" \
      $corner $tile_insertion_ps($corner)]
    puts $report [format "  lane input registers: %d, least %.1f, mean %.1f, most %.1f" [llength $lanes] \
      [tcl::mathfunc::min {*}$lanes] [mean $lanes] [tcl::mathfunc::max {*}$lanes]]
    set bus [lmap name $bus_registers { clock_arrival [get_pins $name/CLK] $corner }]
    puts $report [format "  bus-stage registers: %d, least %.1f, mean %.1f, most %.1f; tiles' flops %.1f after their mean" \
      [llength $bus] [tcl::mathfunc::min {*}$bus] [mean $bus] [tcl::mathfunc::max {*}$bus] \
      [expr { [mean $tile_values] - [mean $bus] }]]
    set registers [lmap pin $clock_pins {
      set value [get_property $pin arrival_max_rise]
      expr { $value == "" ? [continue] : [clock_arrival $pin $corner] }
    }]
    puts $report [format "  all registers: %d, least %.1f, mean %.1f, most %.1f" [llength $registers] \
      [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers]]
    foreach tile $tiles value $tile_values {
      puts $report [format "  %-10s flops at %.1f" [$tile getName] $value]
    }
    set spread [expr { max([tcl::mathfunc::max {*}$lanes {*}$tile_values] - $port_mean,
                            $port_mean - [tcl::mathfunc::min {*}$lanes {*}$tile_values]) }]
    puts $report [format "  mean at the port registers %.1f at %s; farthest from it by %.1f ps (limit 5%% of the period, 47 ps)" \
      $port_mean $corner $spread]
  }
  close $report
  puts [read [open $file]]
}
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
