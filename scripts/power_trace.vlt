`verilator_config

// Keep every net of the netlists, so that the activity file holds each one
public_flat_rw -module "proj_tile" -var "*"
public_flat_rw -module "proj_top" -var "*"

// Leave the package's and the recorder's own signals out of the activity file. The bench's file
// stays traced: the instance dut is declared there, and turning the file off would take the top's
// netlist with it.
tracing_off -file "*proj_pkg.sv"
tracing_off -file "*power_probe.sv"

// The top's run holds the tiles' RTL, whose activity the replay on the tile's netlist gives
tracing_off -file "*/tile/*.sv"
tracing_off -file "*/common/*.sv"
