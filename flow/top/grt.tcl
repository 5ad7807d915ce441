# Top global routing
#
# Reads 4_cts.odb, the SDC (with the tree built) and the views of the kit,
# the SRAM and the tile at every corner. Routes globally on the top's layers
# and stops if any edge overflows. Balances the clock again on the global
# routes' parasitics with the procedures of flow/top/clock_balance.tcl:
# the tree stage balances on placement estimates, whose clock wires at the
# top were shorter than routed, so that at global route the bus-stage
# registers arrived 44 ps before the tiles' flops at FF (top-grt-2). Then
# repairs slew, capacitance, setup at SS and hold at every corner on the
# global routes, reroutes what the repairs moved, and writes 5_grt.odb,
# whose guides the detailed router reads, with reports/grt_*.txt
# (grt_routing.txt holds the usage of each layer, grt_balance*.txt the
# clock balance before and after).

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_checkpoint 4_cts.odb placement
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Share of each layer's tracks kept free for the detailed router. M2 takes
# more than the platform's 0.25: in the first routed top it carried 118 mm
# of 435 mm of wire and most of the detailed router's 6,774 first-pass
# violations (end-of-line keep-out, shorts and rechecks), which took two
# of its three passes to clear; the long spine nets belong higher up.
set grt_layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
foreach { layer adjustment } $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally; the router stops with an error if overflow remains
pin_access
tee -file $out/reports/grt_routing.txt \
  [list global_route -congestion_report_file $out/reports/grt_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_clock_stage grt_routed
report_stage grt_routed

# The clock tree's parts, the tiles' insertion and the registers that
# launch into the tiles
set block [ord::get_db_block]
source $::env(LEVEL_DIR)/clock_balance.tcl
find_port_buffer
find_tiles
find_tree_roots
find_lane_registers_on_tree
find_column_registers
mark_port_registers
read_tile_insertion
set bus_registers [bus_stage_registers]
measure_pad_delay
report_balance $out/reports/grt_balance_routed.txt

# Align again on the global routes: the root, the lane input registers and
# the column registers, each where it falls short, in whole buffers, then
# the port registers that arrive well before the registers' mean. Each
# round pads, legalises the new buffers and reroutes their nets before it
# times the tree again. The siblings of the register tree are not padded
# again: on global routes, their rounds added 23 buffers by SS arrivals
# alone and left the port registers 86 ps from their mean at SS against
# 60 ps before (top-grt-5).
set reroute {
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_balance.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
}
# The legaliser that insert_buffer calls is set up by a first
# detailed_placement, which moves nothing on the legal placement (without
# it, insert_buffer crashed in Opendp::pointOffMacro)
detailed_placement
global_route -start_incremental
set inserted [align_root $reroute]
incr inserted [align_lanes $reroute 0]
incr inserted [align_columns $reroute 0]
incr inserted [trim_port_registers $reroute]
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_balance.rpt
estimate_parasitics -global_routing
puts "Inserted $inserted delay buffers in the clock trees on the global routes"
report_balance $out/reports/grt_balance.txt

# Repair on the global routes, legalise and reroute the moved cells' nets
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_timing.rpt
check_placement
estimate_parasitics -global_routing

report_balance $out/reports/grt_balance_repaired.txt
report_clock_stage grt
report_stage grt
write_checkpoint 5_grt.odb
