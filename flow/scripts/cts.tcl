# Clock tree
#
# Reads 4_stitch.odb, the SDC and the kit's views of every corner. Builds the
# clock tree from RVT buffers, with a subtree below each clock gate, so that
# the gates stay high in the tree and gate the buffers below them, and
# legalises the new buffers. Then reads the SDC again with the tree built, so
# that the port budgets count from the registers' mean clock arrival
# (clock_tree_built). Trims the tree's delay buffers where a gated branch
# arrives late, repairs setup (which binds at SS) and hold at every corner
# (FF and, on the port paths, SS) with the level's margins, and legalises
# again. Reports insertion delay and skew at every corner, the arrival of
# each gate's branch, setup at SS and hold before and after repair. Writes
# 4_cts.odb and reports/cts_*.txt.

source $::env(FLOW_SCRIPTS)/common.tcl
load_checkpoint 4_stitch.odb

# The scan flops' SE pins exist from here on: check the constraints again
check_constraints cts
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets
report_cts -out_file $out/reports/cts_tree.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints placement
report_clock_stage cts_built

# Registers of the tree, each with the clock gate of its branch
set block [ord::get_db_block]
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc is_clock_gate { inst } {
  return [expr { [$inst findITerm [lindex $::kit_icg 3]] != "NULL" }]
}
set registers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [is_clock_gate $inst] } {
    continue
  }
  set branch ungated
  set net [[$inst findITerm CLK] getNet]
  while { [set driver [driver_of $net]] != "NULL" } {
    if { [is_clock_gate $driver] } {
      set branch [$driver getName]
      break
    }
    set net [[$driver findITerm [lindex $kit_buffer 1]] getNet]
  }
  lappend registers [list [$inst getName] $branch]
}

# Late clock arrival at SS (ps) of each register, in the order of registers
proc register_arrivals { } {
  global registers
  return [lmap register $registers {
    get_property [get_pins [lindex $register 0]/CLK] arrival_max_rise
  }]
}

proc variance { values } {
  set sum 0.0
  set squares 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
    set squares [expr { $squares + $value * $value }]
  }
  set count [llength $values]
  return [expr { $squares / $count - ($sum / $count) ** 2 }]
}

# Arrival of each gate's branch: registers, least, mean and most
proc report_branches { file } {
  global registers
  set arrivals [register_arrivals]
  array set branch_arrivals {}
  foreach register $registers arrival $arrivals {
    lappend branch_arrivals([lindex $register 1]) $arrival
  }
  set report [open $file w]
  puts $report [format "%-32s %9s %8s %8s %8s" "Branch (clock gate)" registers least mean most]
  foreach branch [lsort [array names branch_arrivals]] {
    set values [lsort -real $branch_arrivals($branch)]
    puts $report [format "%-32s %9d %8.1f %8.1f %8.1f" $branch [llength $values] \
      [lindex $values 0] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [lindex $values end]]
  }
  set values [lsort -real $arrivals]
  puts $report [format "%-32s %9d %8.1f %8.1f %8.1f" all [llength $values] \
    [lindex $values 0] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [lindex $values end]]
  puts $report [format "Standard deviation %.1f ps" [expr { sqrt([variance $arrivals]) }]]
  close $report
  puts [read [open $file]]
}

# Registers below a net of the tree, through buffers and gates, as indexes
# into registers
proc registers_below { net } {
  global register_index kit_buffer kit_icg
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [info exists register_index([$load getName])] } {
      lappend found $register_index([$load getName])
    } elseif { [is_clock_gate $load] } {
      set found [concat $found [registers_below [[$load findITerm [lindex $kit_icg 3]] getNet]]]
    } elseif { [$load findITerm [lindex $kit_buffer 2]] != "NULL"
               && [[$load findITerm [lindex $kit_buffer 2]] getNet] != "NULL" } {
      set found [concat $found [registers_below [[$load findITerm [lindex $kit_buffer 2]] getNet]]]
    }
  }
  return $found
}
array set register_index {}
set index 0
foreach register $registers {
  set register_index([lindex $register 0]) $index
  incr index
}

report_branches $out/reports/cts_branches_built.txt

# Trim the tree: the latency balancer of the tree builder adds delay buffers
# in steps of about 30 ps at SS, and overshoots on the branches of the small
# gates, whose own subtrees it takes as slower than they are. Remove, one at
# a time, the buffer in a chain of the tree whose removal most narrows the
# spread (standard deviation) of the registers' arrivals, while that narrows
# it by 1 ps or more.
set trimmed {}
for { set round 0 } { $round < $cts_trim_rounds } { incr round } {
  set arrivals [register_arrivals]
  set spread [expr { sqrt([variance $arrivals]) }]
  set best ""
  set best_spread $spread
  foreach inst [$block getInsts] {
    if { ![regexp $kit_buffer_pattern [[$inst getMaster] getName]] } {
      continue
    }
    set input [[$inst findITerm [lindex $kit_buffer 1]] getNet]
    if { $input == "NULL" || [$input getSigType] != "CLOCK" || [llength [$input getITerms]] != 2 } {
      continue
    }
    set delay [expr { [get_property [get_pins [$inst getName]/[lindex $kit_buffer 2]] arrival_max_rise] \
      - [get_property [get_pins [$inst getName]/[lindex $kit_buffer 1]] arrival_max_rise] }]
    set trial $arrivals
    foreach index [registers_below [[$inst findITerm [lindex $kit_buffer 2]] getNet]] {
      lset trial $index [expr { [lindex $trial $index] - $delay }]
    }
    set trial_spread [expr { sqrt([variance $trial]) }]
    if { $trial_spread < $best_spread - 1.0 } {
      set best $inst
      set best_spread $trial_spread
    }
  }
  if { $best == "" } {
    break
  }

  # Join the buffer's loads to its input net
  set name [$best getName]
  set input [get_nets -of_objects [get_pins $name/[lindex $kit_buffer 1]]]
  set output [get_nets -of_objects [get_pins $name/[lindex $kit_buffer 2]]]
  set loads [get_pins -of_objects $output -filter "direction == input"]
  foreach load $loads {
    disconnect_pin $output $load
    connect_pin $input $load
  }
  delete_instance $name
  delete_net $output
  lappend trimmed $name
  puts [format "Removed %s: arrival spread %.1f -> %.1f ps" $name $spread $best_spread]
  estimate_parasitics -placement
}
puts "Trimmed [llength $trimmed] buffers from the tree: $trimmed"
report_branches $out/reports/cts_branches.txt
report_clock_stage cts_trimmed

# Repair setup, then hold without losing setup
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_stage cts
report_stage cts
write_checkpoint 4_cts.odb
