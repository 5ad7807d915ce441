# Global routing
#
# Reads 4_cts.odb, the SDC (with the tree built) and the kit's views of every
# corner. Routes globally on the level's layers and stops if any edge
# overflows, repairs slew, capacitance, setup at SS and hold at every corner
# on the global routes, reroutes what the repairs moved, and writes
# 5_grt.odb, whose guides the detailed router reads, with reports/grt_*.txt
# (grt_routing.txt holds the usage of each layer).

source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
load_checkpoint 4_cts.odb placement
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment

# Route globally; the router stops with an error if overflow remains
pin_access
tee -file $out/reports/grt_routing.txt \
  [list global_route -congestion_report_file $out/reports/grt_congestion.rpt -verbose]
estimate_parasitics -global_routing
report_clock_stage grt_routed
report_stage grt_routed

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

report_clock_stage grt
report_stage grt
write_checkpoint 5_grt.odb

