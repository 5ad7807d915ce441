# This is a deliberate test bug: a damaged scan path in a placed level
#
# Reads the placed database of the tile (build/proj_tile/4_place.odb) or, for
# tile_hookup, of the top (build/proj_top/4_place.odb), plants the fault that
# FAULT names and writes the database back in its place, so that the scan
# shift simulation must fail on it. Run it only in a copy of the project.

array set fault_database {
  gate_se build/proj_tile/4_place.odb
  chain_break build/proj_tile/4_place.odb
  port_cut build/proj_tile/4_place.odb
  tile_hookup build/proj_top/4_place.odb
}
if { ![info exists fault_database($::env(FAULT))] } {
  error "unknown fault $::env(FAULT)"
}
set database $fault_database($::env(FAULT))
read_db $database
set block [ord::get_db_block]

# Instances in name order, so that the same one is picked every time
proc instances_of { pattern } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Net of a tie-low cell's output
proc tie_low_net { } {
  set ties [instances_of TIELO*]
  if { [llength $ties] == 0 } {
    error "no TIELO cell in the block"
  }
  return [[[[ord::get_db_block] findInst [lindex $ties 0]] findITerm L] getNet]
}

switch $::env(FAULT) {
  gate_se {
    # SE of a clock gate tied low, as synthesis leaves it before scan
    # insertion, so the gate stays shut in shift unless its enable is high
    set gate [$block findInst [lindex [instances_of ICG*] 0]]
    set pin [$gate findITerm SE]
    $pin disconnect
    $pin connect [tie_low_net]
    puts "Tied SE of [$gate getName] low"
  }
  chain_break {
    # SI of a flop a quarter along the name order tied low
    set flops [instances_of SDFH*]
    set flop [$block findInst [lindex $flops [expr { [llength $flops] / 4 }]]]
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect [tie_low_net]
    puts "Tied SI of [$flop getName] low"
  }
  port_cut {
    # Port scan_in[1] cut from its net, whose name stays scan_in[1]
    [[ord::get_db_block] findBTerm {scan_in[1]}] disconnect
    puts "Cut port scan_in\[1\] from its net"
  }
  tile_hookup {
    # Scan inputs of tiles 3 and 4 swapped at the top, so that chain 6 runs
    # through tile 4 and comes out on scan_out[8]
    set first [[$block findInst u_tile_3] findITerm {scan_in[0]}]
    set second [[$block findInst u_tile_4] findITerm {scan_in[0]}]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    puts "Swapped scan_in\[0\] of u_tile_3 and u_tile_4"
  }
}

write_db $database
puts "Planted $::env(FAULT) in $database"
