# OpenROAD session set-up shared by the stage scripts
#
# Reads kit.tcl and the level's settings, and defines the procedures that load
# the views, a checkpoint and the constraints. Writes nothing.

source $::env(FLOW_SCRIPTS)/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl

set out $::env(LEVEL_BUILD)
file mkdir $out/reports

# Pin the thread count, so that runs repeat
set_thread_count $::env(FLOW_THREADS)

# Liberty of every corner, for the flavours that any stage may use
proc read_libraries { } {
  global kit_corners place_flavours kit_platform

  # Silence the kit's known Liberty warning, as the platform does
  source $kit_platform/liberty_suppressions.tcl
  define_corners {*}$kit_corners
  foreach corner $kit_corners {
    foreach lib [kit_libs $corner $place_flavours] {
      read_liberty -corner $corner $lib
    }

    # Views of the level's macros and hardened blocks, by corner
    if { [info exists ::macro_libs] && [dict exists $::macro_libs $corner] } {
      foreach lib [dict get $::macro_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc read_lefs { } {
  global kit_tech_lef place_flavours
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $place_flavours] {
    read_lef $lef
  }
  if { [info exists ::macro_lefs] } {
    foreach lef $::macro_lefs {
      read_lef $lef
    }
  }
}

# Source a level's own step, LEVEL_DIR/NAME.tcl, where the level has one
proc source_level_step { name } {
  set file $::env(LEVEL_DIR)/$name.tcl
  if { [file exists $file] } {
    puts "Sourcing $file"
    uplevel #0 [list source $file]
  }
}

# Open the checkpoint of an earlier stage with its constraints. Once the
# clock tree is built, name the parasitics that the stage starts from, as
# for read_constraints.
proc load_checkpoint { name { parasitics "" } } {
  global out
  read_libraries
  if { [file extension $name] == ".v" } {
    read_lefs
    read_verilog $out/$name
    link_design $::design
  } else {
    read_db $out/$name
  }
  if { $parasitics == "" } {
    read_sdc $::env(SDC_FILE)
    set_parasitic_models
  } else {
    set_parasitic_models
    read_constraints $parasitics
  }
}

# Check the constraints against the netlist: print every finding of the
# timer's constraint check, write them to reports/constraints_STAGE.txt,
# and stop the stage on an unconstrained endpoint (Requirements,
# Verification and sign-off: the flow fails on an unconstrained endpoint).
# The timer also lists an endpoint whose only path is bounded by a path
# delay and cut for hold, such as the top's asynchronous rst_n at its
# synchroniser; such an endpoint has a finite setup slack, and counts as
# constrained. The other findings only print.
proc check_constraints { stage } {
  global out
  # Arguments: no input delay, no output delay, multiple clocks, no clock,
  # unconstrained endpoints, loops, generated clocks
  set findings [sta::check_timing_cmd 1 1 1 1 1 1 1]
  set report [open $out/reports/constraints_$stage.txt w]
  set unconstrained 0
  set bounded 0
  foreach finding $findings {
    set message [lindex $finding 0]
    set objects [lrange $finding 1 end]
    set lines [list $message]
    foreach object $objects {
      set line "  $object"
      if { [string match "*unconstrained endpoint*" $message] } {
        set pin [sta::find_pin $object]
        set slack [expr { $pin == "NULL" ? "INF" : [get_property $pin slack_max] }]
        if { $slack != "INF" && $slack < 1e20 } {
          append line " (bounded by a path delay: setup slack [format %.1f $slack] ps)"
          incr bounded
        } else {
          incr unconstrained
        }
      }
      lappend lines $line
    }
    foreach line $lines {
      puts $line
      puts $report $line
    }
  }
  puts $report "check_constraints $stage: [llength $findings] findings, $unconstrained unconstrained endpoints, $bounded bounded by a path delay"
  close $report
  if { $unconstrained > 0 } {
    error "check_constraints $stage: $unconstrained unconstrained endpoints, listed in $out/reports/constraints_$stage.txt"
  }
  puts "check_constraints $stage: no unconstrained endpoint ($bounded bounded by a path delay), [llength $findings] findings"
}

# Read the SDC of a design whose clock tree is built, with its parasitics:
# placement, global_routing or a SPEF file. The parasitics come first, since
# the SDC's port budgets count from the registers' mean clock arrival, which
# without wires reads about 90 ps early at SS and picks a reference register
# of the earliest branch. They are loaded again after the SDC, whose set_load
# is otherwise timed wrongly.
proc read_constraints { parasitics } {
  load_parasitics $parasitics
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  load_parasitics $parasitics
}

proc load_parasitics { parasitics } {
  global kit_corners
  if { $parasitics in {placement global_routing} } {
    estimate_parasitics -$parasitics
  } else {
    foreach corner $kit_corners {
      read_spef -corner $corner $parasitics
    }
  }
}

# Layer and wire RC from the platform's correlation, with clock wires on the
# level's clock layer in place of the platform's 51 ohm/um
proc set_parasitic_models { } {
  global kit_rc clock_rc_layer
  source $kit_rc
  set_wire_rc -clock -layer $clock_rc_layer
}

# Cells that no repair may use
proc set_repair_dont_use { } {
  global place_dont_use
  foreach pattern $place_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if { [llength $cells] > 0 } {
      set_dont_use $cells
    }
  }
}

# Repair hold with the level's margin, with the delay cells that other
# repairs may not use free for this repair alone
proc repair_hold { } {
  global hold_margin hold_delay_cells
  set cells [get_lib_cells -quiet [lmap pattern $hold_delay_cells { string cat */ $pattern }]]
  if { [llength $cells] > 0 } {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $hold_margin
  if { [llength $cells] > 0 } {
    set_dont_use $cells
  }
}

# Open the checkpoint of an earlier stage for physical edits alone
proc load_layout { name } {
  global out
  read_db $out/$name
}

proc write_checkpoint { name } {
  global out
  write_db $out/$name
  puts "Wrote $out/$name"
}

# Bits of a bus port in index order, or the port itself if it is one bit
proc port_bits { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if { $bterm_name == $name } {
      return [list $name]
    }
    if { [regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $bterm_name -> index] } {
      lappend bits [list $index $bterm_name]
    }
  }
  if { [llength $bits] == 0 } {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Place pins in the given order along a horizontal edge of the die, spread
# evenly over the vertical tracks of the layer between x_low and x_high that
# stay clear of the supply straps
proc place_edge_pins { pins edge layer_name x_low x_high } {
  global pin_length strap_keepouts
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set y [expr { $edge == "south" ? [$die yMin] : [$die yMax] }]
  set clearance [expr { [$layer getWidth] / 2 + [$layer getSpacing] }]
  set tracks {}
  foreach x [$grid getGridX] {
    if { $x < [ord::microns_to_dbu $x_low] || $x > [ord::microns_to_dbu $x_high] } {
      continue
    }
    set clear 1
    foreach keepout $strap_keepouts {
      lassign $keepout low high
      if { $x + $clearance > $low && $x - $clearance < $high } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend tracks $x
    }
  }
  set count [llength $pins]
  if { $count > [llength $tracks] } {
    error "$count pins need more than the [llength $tracks] free tracks on the $edge edge"
  }
  set step [expr { double([llength $tracks]) / $count }]
  set width [ord::dbu_to_microns [$layer getWidth]]
  for { set i 0 } { $i < $count } { incr i } {
    set x [lindex $tracks [expr { int(($i + 0.5) * $step) }]]
    place_pin -pin_name [lindex $pins $i] -layer $layer_name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -pin_size [list $width $pin_length] -force_to_die_boundary
  }
}

# Extents in x (dbu) of the pairs of vertical supply straps that the
# level's grid will draw, from the grid settings, each widened by the
# straps' spacing. pdngen centres the first strap on the offset.
proc strap_ranges { } {
  global strap_width strap_spacing strap_pitch strap_offset
  set core [[ord::get_db_block] getCoreArea]
  set width [ord::microns_to_dbu $strap_width]
  set spacing [ord::microns_to_dbu $strap_spacing]
  set pitch [ord::microns_to_dbu $strap_pitch]
  set ranges {}
  set first [expr { [$core xMin] + [ord::microns_to_dbu $strap_offset] - $width / 2 }]
  for { set x $first } { $x < [$core xMax] } { incr x $pitch } {
    lappend ranges [list [expr { $x - $spacing }] [expr { $x + 2 * $width + 2 * $spacing }]]
  }
  return $ranges
}

# Report timing at SS, the worst paths, utilisation and Vt mix of the loaded
# design into reports/STAGE_timing.txt and reports/STAGE_summary.txt. Fill
# cells count in neither the cells nor the utilisation.
proc report_stage { stage } {
  global out
  set scene [sta::find_scene SS]
  set summary [open $out/reports/${stage}_summary.txt w]

  # Setup at SS
  set wns [expr { 1e12 * [sta::worst_slack_scene $scene max] }]
  set tns [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene max] }]
  puts $summary "Setup at SS: worst slack [format %.1f $wns] ps, total negative slack [format %.1f $tns] ps"
  report_checks -path_delay max -group_path_count 5 -scenes SS -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/reports/${stage}_timing.txt

  # Worst paths: start, end, cells on the data path and arrival
  puts $summary "\nWorst paths at SS (slack ps, arrival ps, cells on the path with its input buffer or start flop and end flop, start -> end):"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -scenes SS] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      set slash [string last / $name]
      if { $slash > 0 } {
        lappend cells [string range $name 0 [expr { $slash - 1 }]]
      }
    }
    puts $summary [format "  %7.1f %7.1f %3d  %s -> %s" \
      [expr { 1e12 * [$path_end slack] }] [expr { 1e12 * [$path_end data_arrival_time] }] \
      [llength [lsort -unique $cells]] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }

  # Cells by Vt flavour, taps apart
  set block [ord::get_db_block]
  array set count {RVT 0 LVT 0 SLVT 0 other 0}
  set taps 0
  set fill 0
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    if { [$master isBlock] } {
      continue
    }
    if { [$master getType] == "CORE_SPACER" } {
      incr fill
      continue
    }
    if { [$master getType] == "CORE_WELLTAP" } {
      incr taps
      set tap_area [expr { $tap_area + $area }]
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    switch -regexp -- [$master getName] {
      {_ASAP7_75t_R$} { incr count(RVT) }
      {_ASAP7_75t_L$} { incr count(LVT) }
      {_ASAP7_75t_SL$} { incr count(SLVT) }
      default { incr count(other) }
    }
  }
  set cells [expr { $count(RVT) + $count(LVT) + $count(SLVT) + $count(other) }]
  puts $summary "\nCells: $cells, and $taps taps[expr { $fill > 0 ? " and $fill fill cells" : "" }]"
  foreach vt {RVT LVT SLVT other} {
    puts $summary [format "  %-5s %6d  %5.1f%%" $vt $count($vt) [expr { 100.0 * $count($vt) / $cells }]]
  }

  # Utilisation: cells and taps over the core
  set core [$block getCoreArea]
  set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
  puts $summary [format "\nCell area %.1f um2, taps %.1f um2, core %.3f x %.3f um (%.1f um2)" \
    $cell_area $tap_area [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
  puts $summary [format "Utilisation: %.1f%%" [expr { 100 * ($cell_area + $tap_area) / $core_area }]]
  close $summary
  puts [read [open $out/reports/${stage}_summary.txt]]
}

# Report setup at SS, hold at every corner, FF first, and the clock's
# insertion delay and skew at every corner of the loaded design, once the
# clocks are propagated, into reports/STAGE_clock.txt, and the worst hold
# paths at FF into STAGE_hold.txt
proc report_clock_stage { stage } {
  global out kit_corners
  set report [open $out/reports/${stage}_clock.txt w]
  set setup [sta::find_scene SS]
  puts $report [format "Setup at SS: worst slack %.1f ps, total negative slack %.1f ps" \
    [expr { 1e12 * [sta::worst_slack_scene $setup max] }] \
    [expr { 1e12 * [sta::total_negative_slack_scene_cmd $setup max] }]]
  foreach corner [list FF {*}[lsearch -all -inline -not $kit_corners FF]] {
    set scene [sta::find_scene $corner]
    puts $report [format "Hold at %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
      [expr { 1e12 * [sta::worst_slack_scene $scene min] }] \
      [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene min] }]]
  }
  close $report
  foreach corner $kit_corners {
    report_clock_latency -scenes $corner -digits 1 >> $out/reports/${stage}_clock.txt
    report_clock_skew -setup -scenes $corner -digits 1 >> $out/reports/${stage}_clock.txt
    report_clock_skew -hold -scenes $corner -digits 1 >> $out/reports/${stage}_clock.txt
  }
  report_checks -path_delay min -group_path_count 5 -scenes FF -format full_clock_expanded \
    -digits 1 > $out/reports/${stage}_hold.txt
  puts [read [open $out/reports/${stage}_clock.txt]]
}
