# Scan restitch by clock branch
#
# Reads 4_place.odb and the level's scan settings. Takes every scan flop off
# the chains that scan.tcl stitched in order of name, and stitches them again
# by clock branch: each flop belongs to the clock gate, or to the clock port
# for the ungated flops, that drives its clock pin through buffers. The
# branches, taken from north to south by the mean height of their flops, are
# cut into chains of equal length, the first chain in the north, so that at
# most one branch is split between two chains and a chain passes from one
# branch to another only where it must. Within a chain each branch is walked
# in columns from west to east, down one column and up the next, and the
# branches follow each other where the hop between them is shortest, from the
# chain's scan input, at the west end of the outer edge, to the branch that
# ends nearest its scan output, at the east end. Buffers that only fed the old
# scan inputs are removed. Writes 4_stitch.odb, reports/scan_stitch.txt
# (chain lengths, each chain's branches and branch changes, scan wire before
# and after) and reports/scan_chains.txt (each chain's flops from input to
# output, with their branch).
#
# No lock-up latch is added. A hop from one branch to another sees the skew
# between the branches, most of it the 5% derates on the paths below each
# gate, and the flow's constraints leave scan_en free, so that the repair
# after the tree is built gives such a hop a hold cell. Grouping by branch
# leaves a few such hops in each chain, where a chain ordered by location
# alone changed branch at about every second flop.

source $::env(FLOW_SCRIPTS)/common.tcl
load_layout 4_place.odb

set block [ord::get_db_block]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc is_buffer { inst } {
  global kit_buffer_pattern
  return [regexp $kit_buffer_pattern [[$inst getMaster] getName]]
}

# Output net of a cell, and the input pins that a net drives
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Scan flops, the pins of each scan port and the net that each chain starts
# from: the scan input's own net, or the output of its port buffer
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" && [[$inst getMaster] isSequential] } {
    lappend flops $inst
  }
}
proc port_place { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set scan_inputs [port_bits $scan_in_port]
set scan_outputs [port_bits $scan_out_port]
set chains [llength $scan_inputs]
set heads {}
set tails {}
set head_places {}
set tail_places {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set bterm [$block findBTerm [lindex $scan_inputs $chain]]
  set net [$bterm getNet]
  set place [port_place $bterm]
  set loads [net_loads $net]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set net [output_net [[lindex $loads 0] getInst]]
    set place [center [[lindex $loads 0] getInst]]
  }
  lappend heads $net
  lappend head_places $place

  # The pin that the chain ends on: the output port's buffer input, or the
  # port itself
  set bterm [$block findBTerm [lindex $scan_outputs $chain]]
  set tail $bterm
  set place [port_place $bterm]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] && [is_buffer [$iterm getInst]] } {
      set tail [[$iterm getInst] findITerm [lindex $kit_buffer 1]]
      set place [center [$iterm getInst]]
    }
  }
  lappend tails $tail
  lappend tail_places $place
}

# Measure the scan wire of the old chains: the distance from each scan
# input pin to the cell that drives it, through any buffers
proc driver_cell { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        set input [[$inst findITerm [lindex $::kit_buffer 1]] getNet]
        set upstream [driver_cell $input]
        if { $upstream != "NULL" } {
          return $upstream
        }
      }
      return $inst
    }
  }
  return "NULL"
}
set old_wire 0
foreach flop $flops {
  set driver [driver_cell [[$flop findITerm SI] getNet]]
  if { $driver != "NULL" } {
    set old_wire [expr { $old_wire + [distance [center $flop] [center $driver]] }]
  }
}

# Clock branch of a flop: the clock gate, or the clock port, that drives its
# clock pin through buffers
proc clock_branch { flop } {
  set net [[$flop findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      return [expr { [llength $ports] > 0 ? [lindex $ports 0] : [$net getName] }]
    }
    if { ![is_buffer $driver] } {
      return [$driver getName]
    }
    set net [[$driver findITerm [lindex $::kit_buffer 1]] getNet]
  }
  return unclocked
}

# Group the flops by branch, each entry {flop x y}
array set branch_flops {}
foreach flop $flops {
  lappend branch_flops([clock_branch $flop]) [list $flop {*}[center $flop]]
}

# Lay the branches out from north to south by the mean height of their
# flops, each branch's flops from north to south, and cut the sequence into
# chains of equal length, so that only a branch at a cut is split
proc mean_height { entries } {
  return [expr { [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]] / double([llength $entries]) }]
}
set heights {}
foreach branch [lsort [array names branch_flops]] {
  lappend heights [list $branch [mean_height $branch_flops($branch)]]
}
set sequence {}
foreach branch [lmap item [lsort -real -decreasing -index 1 $heights] { lindex $item 0 }] {
  foreach entry [lsort -integer -decreasing -index 2 $branch_flops($branch)] {
    lappend sequence [list $branch {*}$entry]
  }
}
set length [expr { int(ceil(double([llength $flops]) / $chains)) }]
if { $length > $scan_max_chain } {
  error "chains of $length flops exceed $scan_max_chain"
}

# Walk one branch of a chain in columns from west to east, alternately north
# to south and south to north. A column is as wide as makes the hop along it
# equal to the hop across it at the branch's density (flops over its
# bounding box): sqrt(3 / density), 2.5 um at the 0.47 flops per um2 of the
# whole tile.
proc walk_branch { entries } {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set west [tcl::mathfunc::min {*}$xs]
  set dbu [ord::microns_to_dbu 1.0]
  set width_um [expr { max(1.0, ([tcl::mathfunc::max {*}$xs] - $west) / double($dbu)) }]
  set height_um [expr { max(1.0, ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)) }]
  set column_width [expr { max(1, int($dbu * sqrt(3.0 * $width_um * $height_um / [llength $entries]))) }]
  set keyed {}
  foreach entry $entries {
    lassign $entry flop x y
    set column [expr { ($x - $west) / $column_width }]
    set rank [expr { $column % 2 == 0 ? -$y : $y }]
    lappend keyed [list $column $rank $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Order each chain: the walked branch whose last flop lies nearest the pin
# that the chain ends on goes last; the others follow the scan input by the
# nearest first flop, each walked forward or backward, whichever starts
# nearer
set orders {}
set chain_branches {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set part [lrange $sequence [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
  set names {}
  array unset part_flops
  foreach item $part {
    lassign $item branch flop x y
    if { ![info exists part_flops($branch)] } {
      lappend names $branch
    }
    lappend part_flops($branch) [list $flop $x $y]
  }
  set walks {}
  foreach branch $names {
    set forward [walk_branch $part_flops($branch)]
    lappend walks [list $branch $forward [lreverse $forward]]
  }

  # Last branch, walked to end nearest the chain's end
  set tail_place [lindex $tail_places $chain]
  set last ""
  foreach walk $walks {
    foreach direction [lrange $walk 1 2] {
      set gap [distance [lrange [lindex $direction end] 1 2] $tail_place]
      if { $last == "" || $gap < $best } {
        set last [list [lindex $walk 0] $direction]
        set best $gap
      }
    }
  }
  set remaining [lsearch -all -inline -not -exact -index 0 $walks [lindex $last 0]]

  # The others from the scan input, nearest first
  set place [lindex $head_places $chain]
  set visits {}
  while { [llength $remaining] > 0 } {
    set next ""
    foreach walk $remaining {
      foreach direction [lrange $walk 1 2] {
        set gap [distance [lrange [lindex $direction 0] 1 2] $place]
        if { $next == "" || $gap < $best } {
          set next [list [lindex $walk 0] $direction]
          set best $gap
        }
      }
    }
    lappend visits $next
    set place [lrange [lindex $next 1 end] 1 2]
    set remaining [lsearch -all -inline -not -exact -index 0 $remaining [lindex $next 0]]
  }
  lappend visits $last

  set order {}
  foreach visit $visits {
    foreach entry [lindex $visit 1] {
      lappend order [list [lindex $entry 0] [lindex $visit 0]]
    }
  }
  lappend orders $order
  lappend chain_branches [lmap visit $visits { list [lindex $visit 0] [llength [lindex $visit 1]] }]
}

# Take every scan input off its old net
set old_nets {}
foreach flop $flops {
  set iterm [$flop findITerm SI]
  set net [$iterm getNet]
  if { $net != "NULL" } {
    lappend old_nets $net
    $iterm disconnect
  }
}
foreach tail $tails {
  if { [$tail getNet] != "NULL" } {
    lappend old_nets [$tail getNet]
  }
  $tail disconnect
}

# Stitch each chain: its head net, then each flop's QN to the next SI;
# count the hops from one branch to another
set order_report [open $out/reports/scan_chains.txt w]
set new_wire 0
set changes {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set previous [lindex $heads $chain]
  set driver [driver_cell $previous]
  if { $driver != "NULL" } {
    set previous_place [center $driver]
  } else {
    set previous_place [center [lindex $orders $chain 0 0]]
  }
  set previous_branch ""
  set count 0
  foreach item [lindex $orders $chain] {
    lassign $item flop branch
    [$flop findITerm SI] connect $previous
    set new_wire [expr { $new_wire + [distance [center $flop] $previous_place] }]
    set qn [$flop findITerm QN]
    if { [$qn getNet] == "NULL" } {
      $qn connect [odb::dbNet_create $block "[$flop getName]_scan_QN"]
    }
    set previous [$qn getNet]
    set previous_place [center $flop]
    if { $previous_branch != "" && $branch != $previous_branch } {
      incr count
    }
    set previous_branch $branch
    puts $order_report "$chain [$flop getName] $branch"
  }
  [lindex $tails $chain] connect $previous
  lappend changes $count
}
close $order_report

# Remove buffers left driving nothing, and their nets
set removed 0
proc remove_dead_buffers { net } {
  global removed
  if { [llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![is_buffer $inst] } {
      return
    }
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_buffers $input
  }
}
foreach net [lsort -unique $old_nets] {
  remove_dead_buffers $net
}

# Report
set summary [open $out/reports/scan_stitch.txt w]
for { set chain 0 } { $chain < $chains } { incr chain } {
  puts $summary "chain $chain: [lindex $scan_inputs $chain] -> [lindex $scan_outputs $chain],\
    [llength [lindex $orders $chain]] flops, [llength [lindex $chain_branches $chain]] clock branches,\
    [lindex $changes $chain] branch changes"
  foreach visit [lindex $chain_branches $chain] {
    puts $summary [format "  %5d  %s" [lindex $visit 1] [lindex $visit 0]]
  }
}
puts $summary "[llength $flops] scan flops in $chains chains, [array size branch_flops] clock branches,\
  [tcl::mathop::+ {*}$changes] branch changes"
puts $summary "Scan wire, flop to flop: [format %.0f [ord::dbu_to_microns $old_wire]] um by name,\
  [format %.0f [ord::dbu_to_microns $new_wire]] um by clock branch"
puts $summary "Buffers removed from the old chains: $removed"
close $summary
puts [read [open $out/reports/scan_stitch.txt]]

write_checkpoint 4_stitch.odb
