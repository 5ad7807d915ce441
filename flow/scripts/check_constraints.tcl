# Constraint check alone
#
# Reads 1_synth.v, the SDC (SDC_FILE) and the kit's views. Runs the check
# that the floorplan and tree stages run (check_constraints in common.tcl),
# which stops on an unconstrained endpoint. Writes
# reports/constraints_CHECK_NAME.txt.

source $::env(FLOW_SCRIPTS)/common.tcl
load_checkpoint 1_synth.v
check_constraints $::env(CHECK_NAME)
