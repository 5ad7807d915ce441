# Fixed cells of the top
#
# Run by the placement stage after the ports are buffered. Buffers the clock
# port and the ports that meet a tile pin, puts each port buffer in the port
# band beside its pin, and each tile's root clock gate in the spine row
# beside the tile's clock pin, with the inverter and the flop that drive its
# enable next to it (Specification, sections Pins and Clock gating). All are
# fixed, so that global placement works around them. Then moves the reset
# synchroniser to the head of its scan chain, and rewrites
# reports/scan_chains.txt for the top's own chains.

set block [ord::get_db_block]
set core [$block getCoreArea]

# Tile rows, from the placed tiles
set tile_low {}
set tile_high {}
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $tile_master } {
    lappend tiles $inst
    set box [$inst getBBox]
    lappend tile_low [$box yMin]
    lappend tile_high [$box yMax]
  }
}
set tiles_low [tcl::mathfunc::min {*}$tile_low]
set tiles_high [tcl::mathfunc::max {*}$tile_high]

# Placed cells in each row, as intervals in x, for the search below
proc row_key { row } {
  set box [$row getBBox]
  return "[$box xMin],[$box yMin]"
}
array unset taken
array unset rows_at
foreach row [$block getRows] {
  set taken([row_key $row]) {}
  lappend rows_at([[$row getBBox] yMin]) $row
}
proc mark_taken { inst } {
  global taken rows_at
  set box [$inst getBBox]
  if { ![info exists rows_at([$box yMin])] } {
    return
  }
  foreach row $rows_at([$box yMin]) {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin] } {
      lappend taken([row_key $row]) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && ![[$inst getMaster] isBlock] } {
    mark_taken $inst
  }
}

proc pin_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Fix a cell on the free site nearest (x, y) in dbu, among the rows that
# lie inside the zone {x_low y_low x_high y_high}
proc place_fixed { inst x y zone } {
  global taken
  lassign $zone zone_x_low zone_y_low zone_x_high zone_y_high
  set width [[$inst getMaster] getWidth]
  set candidates {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $zone_y_low && [$box yMax] <= $zone_y_high } {
      lappend candidates [list [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }] $row]
    }
  }
  set best {}
  foreach candidate_row [lsort -integer -index 0 $candidates] {
    lassign $candidate_row row_distance row
    if { $best != {} && $row_distance >= [lindex $best 0] } {
      break
    }
    set box [$row getBBox]
    set low [expr { max([$box xMin], $zone_x_low) }]
    set high [expr { min([$box xMax], $zone_x_high) - $width }]
    if { $high < $low } {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
    for { set step 0 } { 1 } { incr step } {
      set inside 0
      foreach candidate [list [expr { $start - $step * $site }] [expr { $start + ($step + 1) * $site }]] {
        if { $candidate < $low || $candidate > $high } {
          continue
        }
        set inside 1
        set distance [expr { abs($candidate - $x) + $row_distance }]
        if { $best != {} && $distance >= [lindex $best 0] } {
          continue
        }
        set free 1
        foreach interval $taken([row_key $row]) {
          lassign $interval used_low used_high
          if { $candidate < $used_high && $candidate + $width > $used_low } {
            set free 0
            break
          }
        }
        if { $free } {
          set best [list $distance $row $candidate]
        }
      }
      if { !$inside || ($best != {} && $step * $site + $row_distance >= [lindex $best 0]) } {
        break
      }
    }
  }
  if { $best == {} } {
    error "no free site for [$inst getName] in the zone"
  }
  lassign $best distance row candidate
  $inst setOrient [$row getOrient]
  $inst setLocation $candidate [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  mark_taken $inst
}

# Buffer the clock port, which buffer_ports leaves out; the tree grows from
# this buffer's output. insert_buffer crashes on this net unless the buffer
# and the new net are named, and it appends a number to each name.
insert_buffer -buffer_cell $clock_port_buffer -net [get_nets $clock_port] \
  -buffer_name port_buffer_$clock_port -net_name port_net_$clock_port

# Buffer the ports that buffer_ports leaves out: the tile scan inputs and
# the link bits that the SDC holds at zero by case analysis
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] != "SIGNAL" || $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == $tile_master } {
      regsub -all {[][]} [$bterm getName] _ name
      insert_buffer -buffer_cell [lindex $kit_buffer 0] -net [get_nets [$net getName]] \
        -buffer_name port_buffer_$name -net_name port_net_$name
      incr added
      break
    }
  }
}
puts "Buffered $added more ports that meet a tile pin"

# Fix each port's buffer in the band at its pin; a port still wired to a
# tile pin has no buffer and stops the stage
set band [ord::microns_to_dbu $band_depth]
set north_band [list [$core xMin] $tiles_high [$core xMax] [$core yMax]]
set south_band [list [$core xMin] [$core yMin] [$core xMax] $tiles_low]
set west_band [list [$core xMin] $tiles_low [expr { [$core xMin] + $band }] $tiles_high]
set buffers 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getSigType] != "SIGNAL" || $net == "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  set masters [lsort -unique [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]]
  if { [lsearch -exact $masters $tile_master] >= 0 } {
    lappend unbuffered [$bterm getName]
    continue
  }
  if { [llength $iterms] != 1 } {
    # Unused inputs drive nothing
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [pin_center $box] x y
  if { [$box yMin] >= $tiles_high } {
    place_fixed $inst $x [$core yMax] $north_band
  } elseif { [$box yMax] <= $tiles_low } {
    place_fixed $inst $x [$core yMin] $south_band
  } else {
    place_fixed $inst [$core xMin] $y $west_band
  }
  incr buffers
}
if { [llength $unbuffered] > 0 } {
  error "[llength $unbuffered] ports meet a tile pin directly, such as [lindex $unbuffered 0]"
}
puts "Fixed $buffers port buffers in the port bands"

# Root clock gates: from each tile's clock pin back to its gate, and from
# the gate's enable through inverters and buffers to the enable flop
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}
set spine [list [$core xMin] [lindex $south_band 3] [$core xMax] [lindex $north_band 1]]
set gates 0
foreach tile $tiles {
  set clock [$tile findITerm $clock_port]
  set gate [driver_of [$clock getNet]]
  if { $gate == "NULL" || [[$gate getMaster] getName] != [lindex $kit_icg 0] } {
    error "the clock of [$tile getName] does not come from a clock gate"
  }
  lassign [pin_center [$clock getBBox]] x y
  place_fixed $gate $x $y $spine
  set cell [driver_of [[$gate findITerm [lindex $kit_icg 1]] getNet]]
  while { $cell != "NULL" } {
    place_fixed $cell $x $y $spine
    if { [[$cell getMaster] isSequential] } {
      break
    }
    set inputs [lmap iterm [$cell getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $inputs] != 1 } {
      error "[$cell getName] between a root gate's enable and its flop has [llength $inputs] inputs"
    }
    set cell [driver_of [[lindex $inputs 0] getNet]]
  }
  incr gates
}
puts "Fixed $gates root clock gates beside their tiles' clock pins, each with its enable flop"

# Scan chains of the top: the net that each starts from (the scan input's
# port buffer output) and the pin that it ends on (the scan output's port
# buffer input). buffer_pin gives the pin of the given direction of the
# buffer on a port's net.
proc buffer_pin { net direction } {
  global kit_buffer_pattern
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp $kit_buffer_pattern [[$inst getMaster] getName]] && [$iterm getIoType] != $direction } {
      foreach pin [$inst getITerms] {
        if { [$pin getIoType] == $direction } {
          return $pin
        }
      }
    }
  }
  error "no port buffer on [$net getName]"
}
proc scan_load { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      return [$iterm getInst]
    }
  }
  return NULL
}
set scan_inputs [lrange [port_bits $scan_in_port] end-[expr { $scan_own_chains - 1 }] end]
set scan_outputs [lrange [port_bits $scan_out_port] end-[expr { $scan_own_chains - 1 }] end]
set chains {}
foreach input $scan_inputs output $scan_outputs {
  set head [[buffer_pin [[$block findBTerm $input] getNet] OUTPUT] getNet]
  set tail [buffer_pin [[$block findBTerm $output] getNet] INPUT]
  set flops {}
  set net $head
  while { [set flop [scan_load $net]] != "NULL" } {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if { $net != [$tail getNet] } {
    error "the chain from $input does not reach $output"
  }
  lappend chains [list $head $tail $flops]
}

# Reset synchroniser: the flop whose D the reset port drives through its
# port buffer, and the flop that its output reaches through at most one
# inverter
proc data_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "D" } {
      lappend found [$iterm getInst]
    }
  }
  return $found
}
set reset_net [[buffer_pin [[$block findBTerm $reset_port] getNet] OUTPUT] getNet]
set first_stage [data_loads $reset_net]
if { [llength $first_stage] != 1 } {
  error "the reset port drives [llength $first_stage] flops, not one synchroniser"
}
set stage_output [[$first_stage findITerm QN] getNet]
set second_stage [data_loads $stage_output]
foreach iterm [$stage_output getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && ![[$inst getMaster] isSequential] } {
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] } {
        lappend second_stage {*}[data_loads [$pin getNet]]
      }
    }
  }
}
if { [llength $second_stage] != 1 } {
  error "the reset synchroniser's first stage feeds [llength $second_stage] flops, not one"
}
set synchroniser [list $first_stage $second_stage]

# Put the synchroniser at the head of its chain, so that its first stage
# feeds its second stage and nothing else: crossings judges a chain that runs
# on from either stage, or ends on one, as a broken synchroniser
set moved 0
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  lassign [lindex $chains $chain] head tail flops
  if { [lsearch -exact $flops $first_stage] < 0 } {
    continue
  }
  if { [lsearch -exact $flops $second_stage] < 0 } {
    error "the reset synchroniser's stages are on different scan chains"
  }
  set order [concat $synchroniser [lmap flop $flops {
    expr { [lsearch -exact $synchroniser $flop] < 0 ? $flop : [continue] }
  }]]
  set previous $head
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  lset chains $chain 2 $order
  set moved 1
}
if { !$moved } {
  error "the reset synchroniser is on none of the top's chains"
}
puts "Moved [join [lmap flop $synchroniser { $flop getName }] { and }] to the head of their scan chain"

# Report each chain's flops from input to output, as the scan stage does
set report [open $out/reports/scan_chains.txt w]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  foreach flop [lindex $chains $chain 2] {
    puts $report "$chain [$flop getName]"
  }
}
close $report
