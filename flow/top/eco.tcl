# Top ECO round on the routed database
#
# Reads the routed database ECO_INPUT (5_route.odb by default), its
# extracted wires ECO_PARASITICS (5_route.spef, written by
# flow/top/rcx.tcl in a session of its own, since extraction drops the
# router's patches from the database in memory) and the views of the kit,
# the SRAM and the tile at every corner. Reads the SDC with the tree built.
# Corrects the clock tree where the extracted wires put it, with the
# procedures of flow/top/clock_eco.tcl: splits the leaves whose flops lie
# far apart or whose clock slew is over the limit, lifts the lane
# branch's late nodes, brings each column of tiles to the latest column,
# the bus-stage registers to the tiles' flops less their lead and the lane
# input registers back to the registers' mean less their lead, moves each
# clock gate with late registers below it earlier by the chain above it
# and a larger gate cell, and moves each clock leaf whose port registers
# stand outside their window about the registers' mean, or whose
# bus-stage registers stand outside theirs about the port registers'
# mean, by a chain at the leaf or by cells taken out of the chain that
# feeds it.
# Then repairs on those parasitics what
# the estimates of global routing missed: slew and capacitance (the first
# routed top had 6 signal pins up to 364 ps against 320 ps at SS after
# extraction), setup at SS, shrinks the hold cells on the track inputs'
# tight setup paths that the moved clock left with hold to spare, repairs
# hold at every corner, and puts a delay cell
# at the load pin of each hold miss that the repair leaves. The cells that
# the steps leave unchanged are locked while the new and resized ones are
# legalised; every net whose pins changed or moved loses its wires, and
# global and detailed routing route those nets again beside the others.
# Writes ECO_OUTPUT (5_eco.odb) and its extracted wires beside it
# (5_eco.spef), which the next round reads, with reports/ECO_NAME_*.txt
# (timing before and after, the clock balance before and after, the nets
# rerouted, the router's passes in ECO_NAME_detail_N.txt and its remaining
# violations in ECO_NAME_drc.rpt). A round ends where the detailed router
# leaves the extracted wires: top-eco-3's first round left one hold miss
# of 1.8 ps at SS and lanes 54 ps after the registers' mean, which the
# estimates before its routing had not shown, hence a second round.

source $::env(FLOW_SCRIPTS)/common.tcl
set eco_input [expr { [info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb" }]
set eco_parasitics [expr { [info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : "5_route.spef" }]
set eco_output [expr { [info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco.odb" }]
set eco_name [expr { [info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco" }]
read_libraries
load_layout $eco_input
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_parasitic_models

# Extracted wires, and the SDC with the tree built
set ::clock_tree_built 1
read_constraints $out/$eco_parasitics

# Margins at the tiles' clock pins for the view-to-flat gaps
source $::env(LEVEL_DIR)/view_gaps.tcl
report_clock_stage ${eco_name}_routed
report_stage ${eco_name}_routed

# The placement and connections before the repairs
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
array set pins_before {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins_before([$net getName]) [net_pins $net]
}

# Run a repair; where it stops on a net whose global route it cannot
# follow (RSZ-0074), a repair that is not required is left, with the
# reason in the log and in reports/ECO_NAME_nets.txt. The second round of
# top-eco-3 stopped so in its setup repair, on the two-pin net of a lane
# projection register, whose path had +4.6 ps at SS against the 5 ps
# margin; keeping the net and its cells out of the repair did not help,
# since the repair times the net again. Hold that the repair leaves is
# taken up by the delay cells at the load pins.
set repair_skipped {}
proc repair_step { name command required } {
  global out eco_name repair_skipped
  set log $out/reports/${eco_name}_repair_$name.txt
  if { ![catch { tee -file $log $command } message] } {
    return
  }
  set file [open $log]
  set found [regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} [read $file] -> net_name]
  close $file
  if { $required || !$found } {
    error "repair $name failed ($message), see $log"
  }
  lappend repair_skipped "$name (RSZ-0074 on net $net_name)"
  puts "ECO: repair $name stopped on net $net_name (RSZ-0074) and is left; timing after the round shows what it would have repaired"
}

# Hold misses that the repair leaves (RSZ-0064) get a delay cell at the
# load pin alone. The repair buffers a driver's net for all its hold
# loads and gives up where the driver's worst setup path has no room,
# which left 149 of 155 endpoints in top-eco-2: scan inputs of the column
# registers, whose chain predecessor also drives functional logic, and
# the tiles' bus inputs, where one bus net reaches a pin that misses hold
# and another that is tight in setup. A cell at the load pin delays that
# pin's paths only. Each round times the endpoints within the margin at
# every corner and gives each pin the smallest delay cell that covers its
# miss at each corner where it misses (at SS by the cell's delay at SS,
# elsewhere by its delay at FF, the least), if the pin's setup slack at SS
# is at least hold_load_setup_ratio times the cell's delay at SS plus the
# margin; pins with less room
# are reported and left. Up to the release build of commit a865473 the
# cell was chosen by its delay at FF alone and the room asked was three
# times the miss: the track inputs that missed hold at SS by up to 48.1
# ps, with 103.8 ps of setup, were left, where HB3xp67 (57.8 ps at SS)
# covers them. Returns the cells added.
# Delay cells with their delay at FF and at SS (ps), from the kit's RVT
# Liberty for a 10 ps input edge into 0.72 fF
set hold_load_cells {HB1xp67_ASAP7_75t_R 14.8 HB2xp67_ASAP7_75t_R 21.7 HB3xp67_ASAP7_75t_R 29.4 HB4xp67_ASAP7_75t_R 37.8}
set hold_load_cells_ss {HB1xp67_ASAP7_75t_R 28.3 HB2xp67_ASAP7_75t_R 42.2 HB3xp67_ASAP7_75t_R 57.8 HB4xp67_ASAP7_75t_R 74.8}
# Setup room asked, in times a cell's delay at SS from the table: on the
# routed path the late derate, the wire and the slower edge into the flop
# add to it. In the third round of the release build of commit b190e67,
# with the room asked at once the delay, four track inputs took an
# HB1xp67 (28.3 ps in the table) that cost 37.3 ps, and ended 2.7 to 10.0
# ps short of setup at SS, where their hold had been met within the margin.
set hold_load_setup_ratio 1.5
set hold_load_rounds 3
proc hold_misses { margin } {
  global kit_corners
  set pins [dict create]
  foreach corner $kit_corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if { ![dict exists $pins $name] } {
        dict set pins $name [list $slack $pin [dict create]]
      }
      lassign [dict get $pins $name] worst pin needs
      dict set needs $corner [expr { $margin - $slack }]
      dict set pins $name [list [expr { min($worst, $slack) }] $pin $needs]
    }
  }
  return $pins
}
proc repair_hold_at_loads { margin } {
  global hold_load_cells hold_load_cells_ss hold_load_rounds hold_load_setup_ratio
  set added 0
  set cells [get_lib_cells -quiet [lmap cell [dict keys $hold_load_cells] { string cat */ $cell }]]
  unset_dont_use $cells
  for { set round 1 } { $round <= $hold_load_rounds } { incr round } {
    set misses [hold_misses $margin]
    set count 0
    set left 0
    dict for { name miss } $misses {
      lassign $miss slack pin needs
      # The smallest cell whose delay covers the need at each corner that
      # misses: its delay at SS where SS misses, at FF elsewhere (TT's
      # delays lie above FF's)
      set choice ""
      dict for { cell delay } $hold_load_cells {
        set covers 1
        dict for { corner need } $needs {
          set reach [expr { $corner == "SS" ? [dict get $hold_load_cells_ss $cell] : $delay }]
          if { $reach < $need } {
            set covers 0
          }
        }
        if { $covers } {
          set choice $cell
          break
        }
      }
      if { $choice == "" } {
        set choice [lindex [dict keys $hold_load_cells] end]
      }
      set setup [get_property $pin slack_max]
      set cost [expr { $hold_load_setup_ratio * [dict get $hold_load_cells_ss $choice] }]
      if { $setup == "" || $setup < $cost + $margin } {
        incr left
        puts [format "Hold at %s: %.1f ps, setup %s ps; no room for %s (%.1f ps at SS asked)" $name $slack $setup $choice $cost]
        continue
      }
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $choice -net $net -load_pins $pin -buffer_name hold_load -net_name hold_load_net
      incr count
    }
    incr added $count
    puts "Hold at the load pins, round $round: [dict size $misses] endpoints within $margin ps, $count delay cells, $left without room"
    if { $count == 0 } {
      break
    }
  }
  set_dont_use $cells
  return $added
}

# Repairs on the extracted wires: slew and capacitance with a margin, as
# on global routes, then setup at SS and hold at every corner. The timing
# margins are 5 ps, not the level's 10: the wires are those that sign-off
# extracts with the same rules, and what is left is the 4 to 6 ps by which
# flat timing reads paths into a block worse than its view. With the
# level's 10 ps, an ECO of the signed-off tile, whose worst hold was
# +11.0 ps at FF, inserted 99 hold buffers (scratch run on tile-route-3).
set setup_margin 5
set hold_margin 5

# The database holds the guides of the last full global route: the
# router's updates for an earlier round's nets are not saved with the
# detailed routes (DRT-0245), and the second round's setup repair of
# top-eco-3 stopped on a net whose guides reached one of its two pins
# (RSZ-0074). Each round routes globally afresh before the repairs read
# the global routes; the detailed wires stay.
global_route -congestion_report_file $out/reports/${eco_name}_congestion_start.rpt
global_route -start_incremental

# The clock on the extracted wires: the balance before, the leaves split,
# the lanes aligned. The balance after the changes is read again once the
# result is extracted (reports/ECO_NAME_balance.txt).
source $::env(LEVEL_DIR)/clock_balance.tcl
source $::env(LEVEL_DIR)/clock_eco.tcl
find_port_buffer
find_tiles
find_tree_roots
find_lane_registers_on_tree
find_column_registers
mark_port_registers
read_tile_insertion
set bus_registers [bus_stage_registers]
measure_pad_delay
report_balance $out/reports/${eco_name}_balance_routed.txt
# With ECO_CLOCK=0 the round leaves the clock as it stands and only
# repairs: the last round's clock changes are timed by its repairs on
# wires not yet extracted, and in top-route-7 the third round's cell at
# the register tree's root and four column pads left setup at -65.6 ps at
# SS once routed and extracted, where its repair had read +5.1 ps.
set eco_clock [expr { ![info exists ::env(ECO_CLOCK)] || $::env(ECO_CLOCK) }]
if { $eco_clock } {
  set split_buffers [split_clock_leaves]
  set lifted [lift_late_lane_nodes]
  set column_stages [align_tile_columns]
  set root_stages [align_root_routed]
  set lane_stages [align_lanes_routed]
  set gate_cells [trim_late_gates]
  set trim_cells [trim_registers [routed_targets]]
  set chain_cells [trim_shared_chains]
} else {
  lassign {0 0 0 0 0 0 0 0} split_buffers lifted column_stages root_stages lane_stages gate_cells trim_cells chain_cells
  puts "Clock ECO: left as it stands in this round (ECO_CLOCK=0)"
}
puts "Clock ECO: $split_buffers leaf buffers after the splits, $lifted lane nodes lifted, $column_stages delay buffers on the columns' taps, $root_stages cells at the register tree's root, $lane_stages delay buffers on the lane branch, $gate_cells cells taken out above late clock gates or gates resized, $trim_cells cells added or taken out on the port and bus-stage registers' leaves, $chain_cells taken out of chains shared by late leaves"

# Hold cells with room to spare on the track inputs' setup paths. The
# clock ECO moves the registers after the hold repair of global routing
# has placed its cells: on top-route-6 the lane input registers ended 34
# ps before the registers' mean at FF, and the track inputs kept 55.2 ps
# of hold at FF behind two HB4xp67 cells each (35 ps at FF, 105 ps at SS
# apiece) while their setup at SS kept 12.9 ps; flat timing, whose port
# budgets count from a mean that takes in the tiles' flops, 22 ps later at
# SS, read -11.3 ps on them. Each hold cell on an input's setup path with
# less than hold_cell_setup_ps of slack at SS takes the smallest hold cell
# that leaves the hold slack through it at least the margin plus
# hold_cell_guard_ps at every corner. A swap keeps the cell's place and
# wires, so a swap that fails is undone exactly. Returns the cells
# swapped.
set hold_cell_setup_ps 30
set hold_cell_guard_ps 10
set hold_cell_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc hold_slack_through { pin } {
  global kit_corners
  set worst ""
  foreach corner $kit_corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -through $pin] {
      set slack [get_property $path_end slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}
proc shrink_spare_hold_cells { } {
  global hold_margin hold_cell_setup_ps hold_cell_guard_ps hold_cell_sizes kit_buffer
  set candidates [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner SS -slack_max $hold_cell_setup_ps \
                      -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [get_property [get_property $cell liberty_cell] name] in $hold_cell_sizes } {
        dict set candidates [get_full_name $cell] [sta::sta_to_db_inst $cell]
      }
    }
  }
  set swapped 0
  set chained 0
  dict for { name inst } $candidates {
    set original [[$inst getMaster] getName]
    set output [get_pins $name/[lindex $kit_buffer 2]]
    set chosen $original
    foreach size [lrange $hold_cell_sizes 0 [expr { [lsearch $hold_cell_sizes $original] - 1 }]] {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set worst [hold_slack_through $output]
      if { $worst != "" && $worst >= $hold_margin + $hold_cell_guard_ps } {
        set chosen $size
        break
      }
    }
    if { $chosen == $original } {
      $inst swapMaster [[ord::get_db] findMaster $original]
      if { [hold_cell_to_buffers $name $inst] } {
        incr chained
      }
      continue
    }
    incr swapped
    puts [format "Hold cell %s: %s to %s, hold slack through it %.1f ps at worst" $name $original $chosen $worst]
  }
  puts "Hold cells on the inputs' setup paths within $hold_cell_setup_ps ps at SS: [dict size $candidates], $swapped made smaller, $chained made chains of buffers"
  return [expr { $swapped + $chained }]
}

# A hold cell that no smaller hold cell can replace becomes a chain of
# hold_chain_cell, which gives a hold cell's delay at FF for less at SS:
# on top-route-9's flat path from trk0_data[9], two HB4xp67 took 105.7
# and 110.5 ps at SS behind their own slow edges, about 2.7 times their
# delay at FF, where BUFx2 takes 27.6 ps at SS and 13.8 ps at FF (inner
# chain cells on extracted wires); flat timing read the track inputs
# 21.6 ps short at SS, since its port budgets count from a mean that takes
# in the tiles' flops. The chain grows a cell at a time up to
# hold_chain_most cells until hold through it keeps the margin plus
# hold_cell_guard_ps at every corner, and stays only if setup at SS
# through it gains hold_chain_gain_ps; otherwise the hold cell comes back.
set hold_chain_cell BUFx2_ASAP7_75t_R
set hold_chain_most 4
set hold_chain_gain_ps 5
proc setup_slack_through { pin } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -corner SS -through $pin] {
    set slack [get_property $path_end slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}
proc hold_cell_to_buffers { name inst } {
  global hold_margin hold_cell_guard_ps hold_chain_cell hold_chain_most hold_chain_gain_ps kit_buffer
  set original [[$inst getMaster] getName]
  set input_pin [get_pins $name/[lindex $kit_buffer 1]]
  set setup_before [setup_slack_through $input_pin]
  if { $setup_before == "" } {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $hold_chain_cell]
  set added {}
  set last $inst
  while { 1 } {
    set worst [hold_slack_through [get_pins [pin_name [$last findITerm [lindex $kit_buffer 2]]]]]
    if { $worst != "" && $worst >= $hold_margin + $hold_cell_guard_ps } {
      break
    }
    if { [llength $added] + 1 >= $hold_chain_most } {
      set worst ""
      break
    }
    set net [output_net $last]
    set load_iterms [input_loads $net]
    insert_buffer -buffer_cell $hold_chain_cell -net [get_nets [$net getName]] \
      -load_pins [lmap iterm $load_iterms { get_pins [pin_name $iterm] }] \
      -buffer_name hold_chain -net_name hold_chain_net
    set last [driver_of [[lindex $load_iterms 0] getNet]]
    lappend added $last
  }
  set setup_after [setup_slack_through $input_pin]
  if { $worst == "" || $setup_after == "" || $setup_after < $setup_before + $hold_chain_gain_ps } {
    foreach cell [lreverse $added] {
      remove_chain_buffer $cell
    }
    $inst swapMaster [[ord::get_db] findMaster $original]
    return 0
  }
  puts [format "Hold cell %s: %s to %d %s, hold slack through them %.1f ps at worst, setup at SS %.1f to %.1f ps" $name $original \
    [expr { [llength $added] + 1 }] $hold_chain_cell $worst $setup_before $setup_after]
  return 1
}

repair_step design [list repair_design -slew_margin $route_slew_margin] 1
# Setup repair without its buffer removal: in the third round of the
# release build of commit 0133fb2 the removal's slew estimate crashed the
# tool (signal 11 in Resizer::stitchTrees under
# estimateSlewsAfterBufferRemoval, a fault of this OpenROAD build that a
# later upstream change guards), and in the rounds before it had removed
# no buffer (reports/eco_repair_setup.txt, eco2_repair_setup.txt)
repair_step setup [list repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal] 0
shrink_spare_hold_cells
# Hold repair keeps this much setup slack (ps) at SS on the paths that it
# delays: a round's detailed route moves the wires that its repairs were
# timed on, and in top-route-4's second round 22 hold buffers placed
# against +5.5 ps of estimated setup left -30.7 ps once routed and
# extracted (an HB4xp67 after a lane input register's output, 184.5 ps at
# SS under that output's 146 ps edge)
set eco_hold_setup_guard_ps 40
proc eco_repair_hold { } {
  global hold_margin hold_delay_cells eco_hold_setup_guard_ps
  set cells [get_lib_cells -quiet [lmap pattern $hold_delay_cells { string cat */ $pattern }]]
  if { [llength $cells] > 0 } {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_hold_setup_guard_ps
  if { [llength $cells] > 0 } {
    set_dont_use $cells
  }
}
repair_step hold [list eco_repair_hold] 0

# Hold cells of this round that break setup come out again. The repair
# guards setup by its own estimate of the nets that it makes, which has no
# parasitics here (EST-0027): in the third round of the release build of
# commit a865473 it put one HB4xp67 (hold30817) on the stem of
# g_lane[3].u_lane_proj.slot_q[49], for a hold miss of 5.5 ps at FF at
# u_tile_9's pin. The stem's wires toward u_tile_3, u_tile_11 and the B1
# stage, 71 um across, stayed on the delay cell's weak output: 206 ps at
# SS on 10.1 fF, where the timer had counted the pins alone, and setup at
# SS fell from -41.2 to -84.6 ps at u_tile_3's pin. A cell that the repair
# added (named hold and a number) comes out when it is a delay cell whose
# output net spans more than hold_cell_reach_um (half perimeter of its
# pins), or when the worst setup slack at SS through it lies below the
# setup margin; the repair at the load pins, which asks each pin for its
# own setup room, then takes its place. Returns the cells removed.
set hold_cell_reach_um 20
proc remove_setup_breaking_hold_cells { } {
  global block before setup_margin hold_cell_reach_um
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists before($name)] || ![regexp {^hold[0-9]+$} $name] } {
      continue
    }
    set output ""
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output [get_pins $name/[[$iterm getMTerm] getName]]
        set net [$iterm getNet]
      }
    }
    set span 0.0
    if { $net != "NULL" } {
      set xs [lmap iterm [$net getITerms] { lindex [center $iterm] 0 }]
      set ys [lmap iterm [$net getITerms] { lindex [center $iterm] 1 }]
      set span [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
    }
    set slack [expr { $output == "" ? "" : [get_property $output slack_max] }]
    set master [[$inst getMaster] getName]
    set far [expr { [string match HB* $master] && $span > $hold_cell_reach_um }]
    if { $far || ([string is double -strict $slack] && $slack < $setup_margin) } {
      lappend names $name
      puts [format "Hold cell %s (%s): output net over %.1f um, setup at SS %s ps through it; removed" \
        $name $master $span $slack]
    }
  }
  if { [llength $names] > 0 } {
    remove_buffers {*}$names
  }
  return [llength $names]
}
set hold_cells_removed [remove_setup_breaking_hold_cells]
puts "Hold cells that broke setup, removed: $hold_cells_removed"
repair_hold_at_loads $hold_margin

# Legalise the new and resized cells around the others, which stay put
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [lindex $before($name) 0] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_insts $name
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus [lindex $before($name) 3]
  }
}
check_placement

# Nets whose pins changed, or whose cells moved or changed, lose their wires
set rerouted {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set stale [expr { ![info exists pins_before($name)] || $pins_before($name) != [net_pins $net] }]
  if { !$stale } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if { ![info exists before($inst_name)]
           || [lrange $before($inst_name) 0 2] != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
        set stale 1
        break
      }
    }
  }
  if { $stale } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
set report [open $out/reports/${eco_name}_nets.txt w]
puts $report "[llength $changed_insts] cells new or resized, [llength $rerouted] nets rerouted"
puts $report "Repairs left: [expr { [llength $repair_skipped] ? [join $repair_skipped {, }] : {none} }]"
puts $report [join $rerouted \n]
close $report
puts "ECO: [llength $changed_insts] cells new or resized, [llength $rerouted] nets rerouted"

# Detailed routing of the nets without wires, step by step. On a routed
# database the router's own schedule opens with two passes over the whole
# die that leave every routed net in place (its incremental mode): in
# top-eco-3's second round they took 25.6 and 25.8 minutes on 12 threads
# for 24 nets, and the second took the violations only from 357 to 310.
# Here one such pass routes the nets, and passes that rip up and reroute
# only around the remaining violations follow, with the costs of the
# router's own schedule from its fourth pass on (window size, offset,
# maze iterations, shape, marker and fixed-shape costs, marker decay,
# rip-up mode 0 for violations only or 2 for nets near them, following the
# guides or not), until no violation is left; violations left at the end
# of the list stop the stage. The router's costs: a route shape 8, a
# marker 32.
set eco_route_steps {
  {7  0 3  8   0  8 0.95 3 1}
  {7 -1 8  8  32 16 0.95 0 0}
  {7 -2 8  8  32 16 0.95 0 0}
  {7 -3 8  8  32 16 0.95 0 0}
  {7 -4 8  8  32 16 0.95 0 0}
  {7 -5 8  8  32 16 0.95 0 0}
  {7 -6 8  8  32 16 0.95 0 0}
  {7  0 8 16  32 24 0.95 0 0}
  {7 -1 8 16  32 24 0.95 0 0}
  {7 -2 8 16  32 24 0.95 0 0}
  {7 -3 8 16  32 24 0.95 0 0}
  {7 -4 8 16  32 24 0.95 0 0}
  {7 -5 8 16  32 32 0.95 0 0}
  {7 -6 8 16  32 32 0.95 0 0}
  {7  0 8 32  32 32 0.95 0 0}
  {7 -1 8 32  32 32 0.95 0 0}
  {7 -2 8 32  32 80 0.95 0 0}
  {7 -3 8 32  32 80 0.95 0 0}
  {7 -4 8 32  32 80 0.95 0 0}
  {7 -5 8  8  32 80 0.95 2 0}
  {7 -6 8 32  32 80 0.95 0 0}
  {7  0 8 64  64 80 0.95 0 0}
  {7 -1 8 64  64 80 0.95 0 0}
  {7 -2 8 64  64 80 0.95 0 0}
  {7 -3 8 64  64 80 0.95 0 0}
  {7 -4 8  8  32 400 0.95 2 0}
  {7 -5 8 64  64 400 0.95 0 0}
  {7 -6 8 64  64 400 0.95 0 0}
}
proc eco_detailed_route { drc_report } {
  global eco_route_steps
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  set step 0
  foreach args $eco_route_steps {
    drt::step_dr {*}$args
    incr step
    set violations [detailed_route_num_drvs]
    puts "ECO detailed route, step $step ([join $args { }]): $violations violations"
    if { $violations == 0 } {
      break
    }
  }
  drt::step_end
  if { $violations > 0 } {
    error "the ECO's detailed route left $violations violations after [llength $eco_route_steps] steps"
  }
}

# Route the stale nets again, globally and in detail. The detailed router
# can stop on a pin that the new cells left without an access point
# (DRT-1231), on a net that was not touched: that net loses its wires too,
# and the router runs again, at most eco_route_attempts times.
set eco_route_attempts 4
global_route -end_incremental -congestion_report_file $out/reports/${eco_name}_congestion.rpt
if { [llength $rerouted] == 0 } {
  # A round that changed nothing keeps every wire: its detailed route
  # would sweep the die for nothing
  puts "ECO: no net lost its wires; no detailed routing"
  set eco_route_attempts 0
}
for { set attempt 1 } { $eco_route_attempts > 0 } { incr attempt } {
  set detail $out/reports/${eco_name}_detail_$attempt.txt
  if { ![catch { tee -file $detail [list eco_detailed_route $out/reports/${eco_name}_drc.rpt] } message] } {
    break
  }
  # The error carries only its number; the pins are in the router's output
  set file [open $detail]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  if { $attempt >= $eco_route_attempts || [llength $pins] == 0 } {
    error "detailed routing of the ECO failed ($message), see $detail"
  }
  foreach { match name } $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $name [expr { $slash + 1 }] end]] }]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "detailed routing of the ECO failed on $name, which the database does not hold, see $detail"
    }
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: $name had no access point; [$net getName] loses its wires, routing again on its guides"
  }
}
check_antennas -report_file $out/reports/${eco_name}_antennas.txt
write_checkpoint $eco_output

# Time the repaired database on its own extracted wires
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
set spef $out/[file rootname $eco_output].spef
write_spef $spef
read_constraints $spef
report_balance $out/reports/${eco_name}_balance.txt
report_clock_stage $eco_name
report_stage $eco_name
