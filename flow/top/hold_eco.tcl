# Top hold ECO on the routed database: the last hold misses
#
# Reads 5_eco3.odb, the third ECO round's result, its extracted wires
# 5_eco3.spef, the views of the kit, the SRAM and the tile at every corner,
# and the SDC with the tree built and the margins at the tiles' clock pins
# and track inputs (flow/top/view_gaps.tcl), as the ECO rounds read them.
# Puts a delay cell at the load pin of each endpoint whose hold slack at
# some corner lies within hold_margin, where the pin's setup slack at SS
# holds the cell; locks every other cell while the new ones are legalised;
# routes the nets that changed, globally and in detail, beside the others.
# Changes no clock net. Writes 5_hold.odb and its extracted wires
# 5_hold.spef, which the Vt step reads, with reports/hold_eco_*.txt (timing
# before and after, the cells added and the pins left, the router's passes
# and its remaining violations).
#
# Why a stage of its own. The third ECO round's repair at the load pins
# asks a pin for setup room of 1.5 times the cell's table delay at SS plus
# the margin. On top-route-19 it left 16 track inputs into
# g_lane[*].u_lane_in.data_q within the margin at SS, the worst
# (data_q[48]) at -10.2 ps with 46.9 ps of setup: 0.6 ps short of the 47.5
# ps asked for an HB1xp67. After the Vt step the flow read that pin at
# -2.0 ps at SS, and sign-off (first run of top-signoff-17) at -1.685 ps,
# from trk0_data[48]. The round's ratio came from four track inputs of
# the release build of commit b190e67, where an HB1xp67 of 28.3 ps in the
# table cost 37.3 ps on the routed path, 1.32 times; this stage asks 1.35
# times, which still covers that cost. A fourth round of the ECO would
# repeat the clock-free repairs of the third and ask the same room.

source $::env(FLOW_SCRIPTS)/common.tcl
read_libraries
load_layout 5_eco3.odb
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_parasitic_models
set ::clock_tree_built 1
read_constraints $out/5_eco3.spef
source $::env(LEVEL_DIR)/view_gaps.tcl
report_stage hold_eco_before
set block [ord::get_db_block]

# Delay cells with their delay at FF and at SS (ps), from the kit's RVT
# Liberty for a 10 ps input edge into 0.72 fF (the ECO rounds' table)
set hold_cells {HB1xp67_ASAP7_75t_R 14.8 HB2xp67_ASAP7_75t_R 21.7 HB3xp67_ASAP7_75t_R 29.4 HB4xp67_ASAP7_75t_R 37.8}
set hold_cells_ss {HB1xp67_ASAP7_75t_R 28.3 HB2xp67_ASAP7_75t_R 42.2 HB3xp67_ASAP7_75t_R 57.8 HB4xp67_ASAP7_75t_R 74.8}
set hold_margin 5
set setup_margin 5
set hold_setup_ratio 1.35

# The placement and connections before the stage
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
  if { [$net getSigType] ni {POWER GROUND} } {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# The guides of a fresh global route, which the incremental route updates
global_route -congestion_report_file $out/reports/hold_eco_congestion_start.rpt
global_route -start_incremental

# Endpoints within the margin at any corner, with the need at each corner
set misses [dict create]
foreach corner $kit_corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if { ![dict exists $misses $name] } {
      dict set misses $name [list $slack $pin [dict create]]
    }
    lassign [dict get $misses $name] worst pin needs
    dict set needs $corner [expr { $hold_margin - $slack }]
    dict set misses $name [list [expr { min($worst, $slack) }] $pin $needs]
  }
}
set cells [get_lib_cells [lmap cell [dict keys $hold_cells] { string cat */ $cell }]]
unset_dont_use $cells
set report [open $out/reports/hold_eco_cells.txt w]
set added 0
set left 0
dict for { name miss } $misses {
  lassign $miss slack pin needs
  set choice ""
  dict for { cell delay } $hold_cells {
    set covers 1
    dict for { corner need } $needs {
      if { [expr { $corner == "SS" ? [dict get $hold_cells_ss $cell] : $delay }] < $need } {
        set covers 0
      }
    }
    if { $covers } {
      set choice $cell
      break
    }
  }
  if { $choice == "" } {
    set choice [lindex [dict keys $hold_cells] end]
  }
  set setup [get_property $pin slack_max]
  set cost [expr { $hold_setup_ratio * [dict get $hold_cells_ss $choice] }]
  if { ![string is double -strict $setup] || $setup < $cost + $setup_margin } {
    incr left
    puts $report [format "left   %s: hold %.1f ps, setup %s ps at SS; %s asks %.1f ps" $name $slack $setup $choice [expr { $cost + $setup_margin }]]
    continue
  }
  insert_buffer -buffer_cell $choice -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name hold_eco -net_name hold_eco_net
  incr added
  puts $report [format "added  %s: hold %.1f ps, setup %.1f ps at SS; %s" $name $slack $setup $choice]
}
set_dont_use $cells
close $report
puts "Hold ECO: [dict size $misses] endpoints within $hold_margin ps, $added delay cells, $left without room (reports/hold_eco_cells.txt)"
if { $added == 0 } {
  error "no delay cell was added, so the stage has nothing to route"
}

# Legalise the new cells alone
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] } {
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

# Every net whose pins changed loses its wires
set rerouted {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![info exists pins_before($name)] || $pins_before($name) != [net_pins $net] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "Hold ECO: [llength $changed_insts] cells new, [llength $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $out/reports/hold_eco_congestion.rpt

# Detailed routing of the changed nets beside the others, in the ECO
# rounds' steps (flow/top/eco.tcl, eco_route_steps): a first pass over the
# changed nets, then passes over growing windows until no violation is
# left
set route_steps {
  {7  0 3  8   0  8 0.95 3 1}
  {7 -1 8  8  32 16 0.95 0 0}
  {7 -2 8  8  32 16 0.95 0 0}
  {7  0 8 16  32 24 0.95 0 0}
  {7 -1 8 16  32 24 0.95 0 0}
  {7  0 8 32  32 32 0.95 0 0}
  {7 -1 8 32  32 80 0.95 0 0}
  {7  0 8 64  64 80 0.95 0 0}
}
proc hold_eco_route { drc_report } {
  global route_steps
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  set violations -1
  foreach args $route_steps {
    drt::step_dr {*}$args
    set violations [detailed_route_num_drvs]
    puts "Hold ECO detailed route, step ([join $args { }]): $violations violations"
    if { $violations == 0 } {
      break
    }
  }
  drt::step_end
  if { $violations != 0 } {
    error "the hold ECO's detailed route left $violations violations"
  }
}
tee -file $out/reports/hold_eco_detail.txt [list hold_eco_route $out/reports/hold_eco_drc.rpt]
check_antennas -report_file $out/reports/hold_eco_antennas.txt
write_checkpoint 5_hold.odb

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/5_hold.spef
read_constraints $out/5_hold.spef
report_stage hold_eco
