# Leakage and Vt step
#
# Reads the routed checkpoint VT_INPUT of LEVEL_BUILD (5_route.odb, for
# example) and the kit's views of every corner. Extracts the wires once with
# the platform's rules, since a swap between Vt flavours keeps every
# footprint and wire, and reads the SDC with the clock tree built. Then moves
# logic cells one Vt step up (SLVT to LVT, LVT to RVT) in rounds. Each round
# picks the cells whose paths have room for the slower flavour, swaps their
# masters, times the design incrementally and takes the swaps back on every
# path that falls below a bound. The bounds are the worst setup slack at SS,
# the worst hold slack at SS, TT and FF, and the counts of slew and
# capacitance violations, each as it stood before the step. Cells with a pin
# on the clock network (clock buffers and inverters, clock gates, flops),
# physical cells, dont-touch cells and macros keep their masters. Writes the
# swaps into a fresh copy of VT_INPUT as VT_OUTPUT, because extraction
# re-encodes the wires of the session's database and drops the router's
# patches. Writes reports/vt_summary.txt (Vt mix, leakage at TT and SS,
# worst slacks and violation counts, before and after) and
# reports/vt_swaps.txt (each cell moved). Exits 1 without VT_OUTPUT if a
# worst slack or a violation count got worse, or if the mix misses SLVT at
# most 25% or RVT at least 35% of the cells.

source $::env(FLOW_SCRIPTS)/common.tcl
set start_time [clock seconds]

foreach name {VT_INPUT VT_OUTPUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "vt_recover: $name must name a checkpoint in $out"
  }
}
set input $::env(VT_INPUT)
set output $::env(VT_OUTPUT)
if { $input == $output } {
  error "vt_recover: VT_OUTPUT must differ from VT_INPUT ($input)"
}

# Remove an earlier output, so that a failed step leaves none
file delete $out/$output

# Targets: SLVT at most 25% and RVT at least 35% of the cells of every
# partition and the top (Requirements, item 5)
set slvt_max_pct 25.0
set rvt_min_pct 35.0

# Delay growth at SS of a cell that moves one step up from its flavour.
# INVx2 at SS grows 25% from LVT to RVT (7.4 to 9.2 ps) and 19% from SLVT
# to LVT (6.3 to 7.4 ps). The figures are rounded up, since the slower
# output slew also slows the next stage.
array set step_up {SLVT LVT LVT RVT}
array set step_growth {SLVT 0.25 LVT 0.30}

# A cell on no endpoint's worst path takes at most this share of its own
# slack above the bound, since other cells on its paths may move in the
# same round
set own_share 0.5

# Share by which the estimated gain of the swaps taken back on a failing
# setup path must exceed its shortfall, since the gain rests on the rounded
# growth above
set takeback_margin 1.5

# Rounds of the loop, twice the five in which the tile settled. A cell may
# be taken back twice before it stays, so that a cell taken back for a
# neighbour's sake in one round can move in the next.
set max_rounds 10
set max_tries 2

# A round whose every swap was taken back leaves its cells' tries as they
# were, and the next round takes only this share of the cells that it would
# choose, those that use the least of their budgets first; a round that
# keeps swaps doubles the count again. Without it, a round after a whole
# take-back chose the same cells and failed the same way (the top's step on
# top-eco-3, whose first two rounds chose the same 5,463 cells).
set retry_share 0.25

# Passes of take-backs in a round: those that take back on a failing setup
# path only what covers its shortfall, then those that take back every swap
# on it, then one that takes back the whole round. Each pass finds paths
# that the last one's timing hid; the tile's first round needed six.
set shortfall_passes 6
set takeback_passes 10

# Slack in ps that the loop may give up on each bound (none). The check at
# the end holds the figures from before the step whatever this is, so a
# loop that uses it fails the step; it serves to show that the check works.
set allowance 0.0
if { [info exists ::env(VT_SLACK_ALLOWANCE_PS)] } {
  set allowance $::env(VT_SLACK_ALLOWANCE_PS)
}

# Differences below this (ps) are the timer's rounding, not a loss of slack
set slack_tolerance 0.001

# LEF classes of cells without logic
set physical_classes {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

# Vt flavour of a master from its name's suffix, or "" if it has none
proc flavour { master_name } {
  foreach vt {SLVT LVT RVT} {
    if { [string match *_$::kit_vt_suffix($vt) $master_name] } {
      return $vt
    }
  }
  return ""
}

# Cells of a block by flavour, macros and physical cells left out
proc count_flavours { block } {
  set mix [dict create RVT 0 LVT 0 SLVT 0 unread 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in $::physical_classes } {
      continue
    }
    set vt [flavour [$master getName]]
    dict incr mix [expr { $vt == "" ? "unread" : $vt }]
  }
  return $mix
}

# Master of the next Vt step up with the same footprint, or "" if none
proc step_master { inst } {
  global step_up kit_vt_suffix
  set master [$inst getMaster]
  set vt [flavour [$master getName]]
  if { ![info exists step_up($vt)] } {
    return ""
  }
  set stem [string range [$master getName] 0 end-[string length $kit_vt_suffix($vt)]]
  set target [[ord::get_db] findMaster $stem$kit_vt_suffix($step_up($vt))]
  if { $target == "NULL" || [$target getWidth] != [$master getWidth]
       || [$target getHeight] != [$master getHeight] } {
    return ""
  }
  return $target
}

# Worst slacks in ps (setup at SS, hold at SS, TT and FF) and the counts of
# slew and capacitance violations over every corner
proc timing_figures { } {
  set figures [dict create]
  dict set figures setup_SS [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene SS] max] }]
  dict set figures setup_tns_SS [expr { 1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max] }]
  foreach corner {SS TT FF} {
    dict set figures hold_$corner [expr { 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min] }]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

# Names of the figures that lie beyond their bounds: slacks below, counts
# above. The total negative setup slack at SS is bound as well as the
# worst: on an input that misses setup, a bound on the worst slack alone
# lets every other path fall to it. The top's step on the release build
# of commit a865473, whose input missed by 84.6 ps on one bus stem, moved
# 11,723 cells to RVT and took the total negative slack at SS from -163.5
# ps to -18,144.8 ps, with its worst slack no worse.
set slack_names {setup_SS setup_tns_SS hold_SS hold_TT hold_FF}
proc broken_bounds { figures bounds } {
  set broken {}
  dict for {name bound} $bounds {
    set value [dict get $figures $name]
    if { $name in $::slack_names } {
      if { $value < $bound - $::slack_tolerance } {
        lappend broken $name
      }
    } elseif { $value > $bound } {
      lappend broken $name
    }
  }
  return $broken
}

# Leakage in mW at a corner. design_power lists the design's internal,
# switching, leakage and total power first, then the same by group.
proc leakage_mw { corner } {
  return [expr { 1e3 * [lindex [sta::design_power [sta::find_scene $corner]] 2] }]
}

# Paths of a corner and check (max for setup, min for hold) with slack up to
# slack_max ps, at most count of them to each endpoint, as {slack_ps pins}
# with the pins' names from the endpoint back. The names are copied at
# once, since a later timing query can free the timer's paths.
proc timing_paths { corner min_max slack_max count } {
  set paths {}
  set path_ends [find_timing_paths -path_delay $min_max -scenes $corner -slack_max $slack_max \
    -group_path_count 1000000 -endpoint_path_count $count -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    lappend paths [list [expr { 1e12 * [$path_end slack] }] \
      [lmap pin [[$path_end path] pins] { get_full_name $pin }]]
  }
  return $paths
}

# Database name of the instance of a pin that the timer names; the
# database escapes the brackets in an instance's name
proc pin_instance { pin_name } {
  set name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
  return [string map {[ \\[ ] \\]} $name]
}

# Latest arrival at a pin in ps, or "" where nothing arrives
proc arrival { pin_name } {
  set pin [sta::find_pin $pin_name]
  set latest ""
  if { $pin == "NULL" } {
    return $latest
  }
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if { [string is double -strict $time] && ($latest == "" || $time > $latest) } {
      set latest $time
    }
  }
  return $latest
}

# Instances on the net of a pin or port
proc net_instances { pin_name } {
  global block
  set slash [string last / $pin_name]
  if { $slash < 0 } {
    set bterm [$block findBTerm $pin_name]
    if { $bterm == "NULL" } {
      error "vt_recover: no port $pin_name in the database"
    }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [pin_instance $pin_name]]
    if { $inst == "NULL" } {
      error "vt_recover: no instance of pin $pin_name in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] getNet]
  }
  if { $net == "NULL" } {
    return {}
  }
  return [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
}

# Pins that break a slew or capacitance limit at any corner
proc electrical_violators { } {
  sta::with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach line [split $report \n] {
    if { [string match *VIOLATED* $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# Load the routed database
read_libraries
load_layout $input
set block [ord::get_db_block]
set db [ord::get_db]
set mix_before [count_flavours $block]

# Extract the wires once, then time every corner on them with the tree built
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
set spef $out/vt_extracted.spef
write_spef $spef
set ::clock_tree_built 1
read_constraints $spef
file delete $spef

# Record the figures before the step; the loop holds each to its bound
set before [timing_figures]
set leakage_before [dict create TT [leakage_mw TT] SS [leakage_mw SS]]
set bounds [dict create]
dict for {name value} $before {
  dict set bounds $name [expr { $name in $slack_names ? $value - $allowance : $value }]
}
puts "Before: [dict map {name value} $before { format %.2f $value }]"
puts [format "Leakage before: %.4f mW at TT, %.4f mW at SS" [dict get $leakage_before TT] [dict get $leakage_before SS]]

# Find the cells that may move: plain logic below RVT, free to change and
# with no pin on the clock network
set movable {}
set clock_kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$inst isDoNotTouch] || [flavour [$master getName]] ni {SLVT LVT} } {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if { $pin != "NULL" && [sta::is_clock $pin] } {
      set on_clock 1
      break
    }
  }
  if { $on_clock } {
    incr clock_kept
  } else {
    lappend movable [$inst getName]
  }
}
puts "Cells below RVT: [llength $movable] may move, $clock_kept stay on the clock network"

# Swap a cell, keeping its master from before the step
proc swap_cell { name master } {
  global block original
  set inst [$block findInst $name]
  if { ![info exists original($name)] } {
    set original($name) [[$inst getMaster] getName]
  }
  if { ![$inst swapMaster $master] } {
    error "vt_recover: swapMaster failed on $name to [$master getName]"
  }
}

# Choose the cells of a round. A cell on an endpoint's worst setup path at
# SS is charged its delay growth on that path, and the charges on a path stay
# within its slack above the bound. A cell on no such path takes a share of
# its own slack. Cells go in order of the largest share of a budget that
# they use.
proc choose_cells { bound limit } {
  global movable step_growth own_share tries max_tries block
  set open [dict create]
  foreach name $movable {
    if { [info exists tries($name)] && $tries($name) >= $max_tries } {
      continue
    }
    set inst [$block findInst $name]
    set target [step_master $inst]
    if { $target != "" } {
      dict set open $name [list $target $step_growth([flavour [[$inst getMaster] getName]])]
    }
  }

  # Charge each open cell on the endpoints' worst paths
  set budgets {}
  array set charges {}
  foreach path [timing_paths SS max 1e30 1] {
    lassign $path slack pins
    set index [llength $budgets]
    lappend budgets [expr { $slack - $bound }]
    for { set i 0 } { $i < [llength $pins] - 1 } { incr i } {
      set out_pin [lindex $pins $i]
      set in_pin [lindex $pins $i+1]
      set name [pin_instance $out_pin]
      if { ![dict exists $open $name] || [pin_instance $in_pin] != $name } {
        continue
      }
      set out_time [arrival $out_pin]
      set in_time [arrival $in_pin]
      if { $out_time == "" || $in_time == "" } {
        continue
      }
      set delay [expr { max(0.0, $out_time - $in_time) }]
      lappend charges($name) [list $index [expr { [lindex [dict get $open $name] 1] * $delay }]]
    }
  }

  # Rank the cells by the largest share of a budget that they would use
  set ranked {}
  dict for {name entry} $open {
    lassign $entry target growth
    set inst [$block findInst $name]
    set own ""
    set out_arrival ""
    set in_arrival ""
    foreach iterm [$inst getITerms] {
      set pin_name [$iterm getName]
      if { [$iterm isOutputSignal] } {
        set slack [get_property [sta::find_pin $pin_name] slack_max]
        if { [string is double -strict $slack] && ($own == "" || $slack < $own) } {
          set own $slack
        }
        set time [arrival $pin_name]
        if { $time != "" && ($out_arrival == "" || $time > $out_arrival) } {
          set out_arrival $time
        }
      } elseif { [$iterm isInputSignal] } {
        set time [arrival $pin_name]
        if { $time != "" && ($in_arrival == "" || $time > $in_arrival) } {
          set in_arrival $time
        }
      }
    }

    # An unconstrained cell is free to move
    if { $own == "" } {
      lappend ranked [list 0.0 $name {}]
      continue
    }
    set room [expr { $own - $bound }]
    if { [info exists charges($name)] } {
      set pressure 0.0
      foreach charge $charges($name) {
        lassign $charge index growth_ps
        set budget [lindex $budgets $index]
        if { $budget <= 0 || $growth_ps > $room } {
          set pressure ""
          break
        }
        set pressure [expr { max($pressure, $growth_ps / $budget) }]
      }
      if { $pressure != "" } {
        lappend ranked [list $pressure $name $charges($name)]
      }
    } elseif { $out_arrival != "" && $in_arrival != "" } {
      set growth_ps [expr { $growth * max(0.0, $out_arrival - $in_arrival) }]
      set share [expr { $own_share * $room }]
      if { $share > 0 && $growth_ps <= $share } {
        lappend ranked [list [expr { $growth_ps / $share }] $name {}]
      }
    }
  }

  # Take the cells whose charges fit the budgets that are left
  set used [lrepeat [llength $budgets] 0.0]
  set chosen [dict create]
  foreach entry [lsort -real -index 0 $ranked] {
    if { $limit != "" && [dict size $chosen] >= $limit } {
      break
    }
    lassign $entry pressure name cell_charges
    set fits 1
    foreach charge $cell_charges {
      lassign $charge index growth_ps
      if { [lindex $used $index] + $growth_ps > [lindex $budgets $index] } {
        set fits 0
        break
      }
    }
    if { $fits } {
      foreach charge $cell_charges {
        lassign $charge index growth_ps
        lset used $index [expr { [lindex $used $index] + $growth_ps }]
      }
      dict set chosen $name [lindex [dict get $open $name] 0]
    }
  }
  return $chosen
}

# Cells of a round to take back for the bounds that are broken. On each
# failing setup path, the swapped cells of largest delay go back until
# their estimated gain covers the path's shortfall by takeback_margin, or
# all of them with whole_paths. On each failing hold path, every swapped
# cell on its nets goes back, since a cell of lower input capacitance
# speeds its driver. So do the swapped cells on the net of each pin beyond
# a slew or capacitance limit.
proc cells_to_take_back { broken live whole_paths } {
  global bounds slack_tolerance step_growth takeback_margin
  set found [dict create]
  foreach name $broken {
    if { $name in {setup_SS setup_tns_SS} } {
      # The total counts every path below 0
      set bound [expr { $name == "setup_SS" ? [dict get $bounds $name] : 0.0 }]
      foreach path [lsort -real -index 0 [timing_paths SS max [expr { $bound - $slack_tolerance }] 5]] {
        lassign $path slack pins
        set shortfall [expr { $whole_paths ? 1e30 : $takeback_margin * ($bound - $slack) }]
        set offers {}
        for { set i 0 } { $i < [llength $pins] - 1 } { incr i } {
          set out_pin [lindex $pins $i]
          set inst_name [pin_instance $out_pin]
          if { ![dict exists $live $inst_name] || [pin_instance [lindex $pins $i+1]] != $inst_name } {
            continue
          }
          set out_time [arrival $out_pin]
          set in_time [arrival [lindex $pins $i+1]]
          set growth $step_growth([flavour [dict get $live $inst_name]])
          set gain 0.0
          if { $out_time != "" && $in_time != "" } {
            set gain [expr { max(0.0, $out_time - $in_time) * $growth / (1 + $growth) }]
          }
          if { [dict exists $found $inst_name] } {
            set shortfall [expr { $shortfall - $gain }]
          } else {
            lappend offers [list $gain $inst_name]
          }
        }
        foreach offer [lsort -real -decreasing -index 0 $offers] {
          if { $shortfall <= 0 } {
            break
          }
          lassign $offer gain inst_name
          dict set found $inst_name 1
          set shortfall [expr { $shortfall - $gain }]
        }
      }
    } elseif { [string match hold_* $name] } {
      set corner [string range $name 5 end]
      foreach path [timing_paths $corner min [expr { [dict get $bounds $name] - $slack_tolerance }] 5] {
        foreach pin_name [lindex $path 1] {
          foreach inst_name [net_instances $pin_name] {
            if { [dict exists $live $inst_name] } {
              dict set found $inst_name 1
            }
          }
        }
      }
    }
  }
  if { "slew" in $broken || "capacitance" in $broken } {
    foreach pin_name [electrical_violators] {
      foreach inst_name [net_instances $pin_name] {
        if { [dict exists $live $inst_name] } {
          dict set found $inst_name 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Put cells back on the masters they had at the start of the round; a
# take-back of the whole round counts no try against its cells
proc take_back { names live_var whole_round } {
  global tries block db
  upvar $live_var live
  foreach name $names {
    swap_cell $name [$db findMaster [dict get $live $name]]
    dict unset live $name
    if { !$whole_round } {
      incr tries($name)
    }
  }
}

# Move cells in rounds until a round finds no cell to move
set limit ""
for { set round 1 } { $round <= $max_rounds } { incr round } {
  set round_start [clock seconds]
  set chosen [choose_cells [dict get $bounds setup_SS] $limit]
  if { [dict size $chosen] == 0 } {
    puts "Round $round: no cell has room to move"
    break
  }

  # Swap the chosen cells, keeping the master of each
  set live [dict create]
  dict for {name target} $chosen {
    dict set live $name [[[$block findInst $name] getMaster] getName]
    swap_cell $name $target
  }

  # Time the design and take back swaps until every bound holds
  set taken 0
  for { set pass 1 } { 1 } { incr pass } {
    set figures [timing_figures]
    set broken [broken_bounds $figures $bounds]
    if { [llength $broken] == 0 } {
      break
    }
    if { [dict size $live] == 0 } {
      error "vt_recover: [join $broken {, }] beyond bound with every swap of round $round taken back"
    }
    set names [cells_to_take_back $broken $live [expr { $pass > $shortfall_passes }]]
    set whole_round [expr { [llength $names] == 0 || $pass >= $takeback_passes }]
    if { $whole_round } {
      set names [dict keys $live]
    }
    puts "Round $round, pass $pass: [join $broken {, }] beyond bound, [llength $names] swaps taken back"
    incr taken [llength $names]
    take_back $names live $whole_round
  }
  if { [dict size $live] == 0 } {
    set limit [expr { max(1, int(ceil($retry_share * [dict size $chosen]))) }]
    puts "Round $round: every swap taken back; the next round takes at most $limit cells"
  } elseif { $limit != "" } {
    set limit [expr { 2 * $limit }]
  }
  puts [format "Round %d: %d cells chosen, %d kept, %d taken back; setup at SS %.2f ps, hold at FF %.2f ps; %d s" \
    $round [dict size $chosen] [dict size $live] $taken [dict get $figures setup_SS] \
    [dict get $figures hold_FF] [expr { [clock seconds] - $round_start }]]
}

# Time the design again from scratch, so that the figures after the step
# don't rest on the incremental updates
sta::delays_invalid
set after [timing_figures]
set leakage_after [dict create TT [leakage_mw TT] SS [leakage_mw SS]]

# Make the same swaps in a fresh copy of the input, whose wires are the
# router's own
set swaps {}
foreach name [lsort -dictionary [array names original]] {
  set now [[[$block findInst $name] getMaster] getName]
  if { $now != $original($name) } {
    lappend swaps [list $name $original($name) $now]
  }
}
set copy [odb::dbDatabase_create]
odb::read_db $copy $out/$input
set copy_block [[$copy getChip] getBlock]
foreach entry $swaps {
  lassign $entry name from to
  set inst [$copy_block findInst $name]
  if { $inst == "NULL" || ![$inst swapMaster [$copy findMaster $to]] } {
    error "vt_recover: swap of $name to $to failed in the copy"
  }
}
set mix_after [count_flavours $copy_block]

# Write the list of swaps
set report [open $out/reports/vt_swaps.txt w]
puts $report "Cells moved to a higher Vt by the leakage and Vt step: instance, master before, master after"
foreach entry $swaps {
  puts $report [join $entry "  "]
}
close $report

# Judge the figures and the mix
set failures {}
foreach name $slack_names {
  if { [dict get $after $name] < [dict get $before $name] - $slack_tolerance } {
    lappend failures [format "FAIL  %s %s %.2f ps after the step, %.2f ps before" \
      $name [expr { $name == "setup_tns_SS" ? "total negative slack" : "worst slack" }] \
      [dict get $after $name] [dict get $before $name]]
  }
}
foreach name {slew capacitance} {
  if { [dict get $after $name] > [dict get $before $name] } {
    lappend failures "FAIL  $name violations [dict get $after $name] after the step, [dict get $before $name] before"
  }
}
set cells [expr { [dict get $mix_after RVT] + [dict get $mix_after LVT] + [dict get $mix_after SLVT] }]
set slvt_pct [expr { $cells > 0 ? 100.0 * [dict get $mix_after SLVT] / $cells : 100.0 }]
set rvt_pct [expr { $cells > 0 ? 100.0 * [dict get $mix_after RVT] / $cells : 0.0 }]
if { [dict get $mix_after unread] > 0 } {
  lappend failures "FAIL  flavour of [dict get $mix_after unread] cells not read from their names"
}
if { $slvt_pct > $slvt_max_pct } {
  lappend failures [format "FAIL  SLVT %.1f%% of %d cells, at most %.0f%%" $slvt_pct $cells $slvt_max_pct]
}
if { $rvt_pct < $rvt_min_pct } {
  lappend failures [format "FAIL  RVT %.1f%% of %d cells, at least %.0f%%" $rvt_pct $cells $rvt_min_pct]
}

# Write the summary, before and after
proc mix_cell { mix vt } {
  set cells [expr { [dict get $mix RVT] + [dict get $mix LVT] + [dict get $mix SLVT] }]
  return [format "%6d %5.1f%%" [dict get $mix $vt] [expr { 100.0 * [dict get $mix $vt] / max(1, $cells) }]]
}
set moves [dict create]
foreach entry $swaps {
  lassign $entry name from to
  dict incr moves "[flavour $from] to [flavour $to]"
}
set report [open $out/reports/vt_summary.txt w]
puts $report "Leakage and Vt step of $design: $input to $output"
puts $report ""
puts $report [format "  %-34s %14s %14s" "" before after]
foreach vt {RVT LVT SLVT} {
  puts $report [format "  %-34s %14s %14s" "$vt cells" [mix_cell $mix_before $vt] [mix_cell $mix_after $vt]]
}
foreach corner {TT SS} {
  puts $report [format "  %-34s %14.4f %14.4f" "Leakage at $corner, mW" \
    [dict get $leakage_before $corner] [dict get $leakage_after $corner]]
}
puts $report [format "  %-34s %14.2f %14.2f" "Setup at SS, worst slack, ps" \
  [dict get $before setup_SS] [dict get $after setup_SS]]
puts $report [format "  %-34s %14.2f %14.2f" "Setup at SS, total negative, ps" \
  [dict get $before setup_tns_SS] [dict get $after setup_tns_SS]]
foreach corner {SS TT FF} {
  puts $report [format "  %-34s %14.2f %14.2f" "Hold at $corner, worst slack, ps" \
    [dict get $before hold_$corner] [dict get $after hold_$corner]]
}
puts $report [format "  %-34s %14d %14d" "Slew violations" [dict get $before slew] [dict get $after slew]]
puts $report [format "  %-34s %14d %14d" "Capacitance violations" \
  [dict get $before capacitance] [dict get $after capacitance]]
puts $report ""
puts $report "Cells counted without taps, fill and macros. Leakage with the default activity."
puts $report "Moved: [llength $swaps] cells ([join [lmap {move count} $moves { string cat "$count " $move }] {, }])."
puts $report "Kept below RVT on the clock network: $clock_kept cells."
if { $allowance != 0.0 } {
  puts $report "The loop's slack bounds lay $allowance ps below the figures before the step (VT_SLACK_ALLOWANCE_PS)."
}
puts $report "Run time [expr { [clock seconds] - $start_time }] s."
puts $report ""
if { [llength $failures] == 0 } {
  puts $report [format "PASS  no worst slack or violation count worse; SLVT %.1f%%, RVT %.1f%% of %d cells" \
    $slvt_pct $rvt_pct $cells]
} else {
  puts $report [join $failures \n]
}
close $report
set report [open $out/reports/vt_summary.txt]
puts [read $report]
close $report

if { [llength $failures] > 0 } {
  puts "vt_recover: FAIL, $output not written"
  exit 1
}

# Write the copy with the swaps
odb::write_db $copy $out/$output
puts "Wrote $out/$output"
