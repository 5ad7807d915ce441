# Extraction of the routed top
#
# Reads 5_route.odb. Extracts its wires with the platform's rules, which
# serve every corner, and writes 5_route.spef for the ECO stage
# (flow/top/eco.tcl). A session of its own, since extraction drops the
# router's patches from the database in memory, which the ECO must keep.

source $::env(FLOW_SCRIPTS)/common.tcl
read_libraries
load_layout 5_route.odb
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/5_route.spef
puts "Wrote $out/5_route.spef"
