# Detailed routing
#
# Reads 5_grt.odb with its global routes. Routes in detail on the level's
# layers, checks antennas and writes 5_route.odb with the router's passes in
# reports/route_detail.txt and its remaining violations in
# reports/route_drc.rpt. The stage stands apart from global routing, since
# it takes most of the flow's time and memory and must be restartable from
# its own checkpoint.

source $::env(FLOW_SCRIPTS)/common.tcl
load_layout 5_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail on the layers set above
tee -file $out/reports/route_detail.txt \
  [list detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1]

# The kit's technology LEF has no antenna rules, so this check can only
# report that it found nothing
check_antennas -report_file $out/reports/route_antennas.txt

write_checkpoint 5_route.odb
