# Top ECO on the routed database
#
# Reads 5_route.odb, its extracted wires 5_route.spef (written by
# flow/top/rcx.tcl in a session of its own, since extraction drops the
# router's patches from the database in memory) and the views of the kit,
# the SRAM and the tile at every corner. Reads the SDC with the tree built,
# then repairs on those parasitics what the
# estimates of global routing missed: slew and capacitance (the first
# routed top had 6 signal pins up to 364 ps against 320 ps at SS after
# extraction), hold at every corner and setup at SS. The cells that the
# repairs leave unchanged are locked while the new and resized ones are
# legalised; every net whose pins changed or moved loses its wires, and
# global and detailed routing route those nets again beside the others.
# Writes 5_eco.odb before it extracts the result again, with
# reports/eco_*.txt (timing before and after, the nets rerouted, the
# router's passes in eco_detail_N.txt and its remaining violations in
# eco_drc.rpt).

source $::env(FLOW_SCRIPTS)/common.tcl
read_libraries
load_layout 5_route.odb
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_parasitic_models

# Extracted wires, and the SDC with the tree built
set ::clock_tree_built 1
read_constraints $out/5_route.spef
report_clock_stage eco_routed
report_stage eco_routed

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

# Repairs on the extracted wires: slew and capacitance with a margin, as
# on global routes, then setup at SS and hold at every corner. The timing
# margins are 5 ps, not the level's 10: the wires are those that sign-off
# extracts with the same rules, and what is left is the 4 to 6 ps by which
# flat timing reads paths into a block worse than its view. With the
# level's 10 ps, an ECO of the signed-off tile, whose worst hold was
# +11.0 ps at FF, inserted 99 hold buffers (scratch run on tile-route-3).
set setup_margin 5
set hold_margin 5
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold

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
set report [open $out/reports/eco_nets.txt w]
puts $report "[llength $changed_insts] cells new or resized, [llength $rerouted] nets rerouted"
puts $report [join $rerouted \n]
close $report
puts "ECO: [llength $changed_insts] cells new or resized, [llength $rerouted] nets rerouted"

# Route the stale nets again, globally and in detail. The detailed router
# can stop on a pin that the new cells left without an access point
# (DRT-1231), on a net that was not touched: that net loses its wires too,
# and the router runs again, at most eco_route_attempts times.
set eco_route_attempts 4
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
for { set attempt 1 } { 1 } { incr attempt } {
  set detail $out/reports/eco_detail_$attempt.txt
  if { ![catch { tee -file $detail [list detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1] } message] } {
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
check_antennas -report_file $out/reports/eco_antennas.txt
write_checkpoint 5_eco.odb

# Time the repaired database on its own extracted wires
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/reports/eco.spef
read_constraints $out/reports/eco.spef
report_clock_stage eco
report_stage eco
