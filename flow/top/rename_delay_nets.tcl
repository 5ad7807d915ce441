# Rename the clock-tree pad nets of a routed top
#
# Reads 5_route.odb of a top whose clock-tree stage named each pad net like
# its buffer (clock_delayN for both), as the stage did before it named them
# clock_delay_netN. Renames every net clock_delayN that shares its name with
# an instance to clock_delay_netN, and writes 5_route.odb in its place. The
# shared names made the SPEF reader take the net's nodes for the instance's
# pins and drop their resistors. Only names change; no wire or cell moves.

source $::env(FLOW_SCRIPTS)/common.tcl
load_layout 5_route.odb

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [regexp {^clock_delay([0-9]+)$} $name -> number] && [$block findInst $name] != "NULL" } {
    if { [$block findNet clock_delay_net$number] != "NULL" } {
      error "a net clock_delay_net$number exists already"
    }
    $net rename clock_delay_net$number
    incr renamed
  }
}
puts "Renamed $renamed pad nets"
write_checkpoint 5_route.odb
