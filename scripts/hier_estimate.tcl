# Netlist and estimated parasitics of an unrouted level
#
# Reads a level's placed or clock-tree database (HIER_DB) with the kit's
# typical Liberty and the map SRAM's view. Writes the netlist without
# physical cells to HIER_OUT/layout/final.v and parasitics estimated from
# the placement to HIER_OUT/parasitics/SS.spef, TT.spef and FF.spef, the
# names that a sign-off run gives its extracted files, so that the flat
# scripts read an unrouted level and a signed-off one alike. Writes
# HIER_OUT/estimate.txt, which marks every figure taken from these files
# as an estimate and says whether the level's clock tree is built.

source [file join [file dirname [info script]] hier_common.tcl]
foreach name {HIER_LEVEL HIER_DB HIER_OUT FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    hier_stop inputs "$name must be set"
  }
}
set level $::env(HIER_LEVEL)
set database $::env(HIER_DB)
set out $::env(HIER_OUT)
puts "hier_estimate $level: $database"
if { ![file exists $database] } {
  hier_stop database "$database does not exist"
}

# The kit's cells come first, because the estimated SPEF takes its units
# from the first Liberty read, and the SRAM's are in pF and ns
hier_read_liberty TT [file dirname $out]/liberty
read_db $database
set block [ord::get_db_block]
if { [$block getName] != $level } {
  hier_stop database "$database holds [$block getName], not $level"
}

# Drop masters without signal pins (taps, fill), as sign-off's netlist does
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr { [$mterm getSigType] ni {POWER GROUND} }]
  }
  if { $signals == 0 } {
    lappend physical [$master getName]
  }
}
# Rename nets that share an instance's name, as the tree's delay buffers
# and their output nets do: a SPEF node NAME:N of such a net reads as a pin
# of the instance, and the reader drops its resistors
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
puts "hier_estimate $level: renamed $renamed nets that share an instance's name"

file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v
puts "hier_estimate $level: wrote $out/layout/final.v without [join $physical {, }]"

# Wire RC of the platform's correlation, clock wires on each level's clock
# layer as its flow sets them
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set clock_layer [dict get {proj_tile M5 proj_top M6} $level]
set_wire_rc -clock -layer $clock_layer

# Estimate and write the parasitics; ASAP7 has one RC set for every corner
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
foreach corner {TT FF} {
  file copy -force $out/parasitics/SS.spef $out/parasitics/$corner.spef
}

# Find whether the tree is built from the largest clock net: before the
# tree the clock port's net reaches every register of the level at once,
# after it no clock net drives more than a cluster of a few tens of sinks
set largest 0
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr sinks
    set master [[$iterm getInst] getMaster]
    if { [regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set largest [expr { max($largest, $sinks) }]
}
set tree [expr { $largest <= 100 ? "built" : "not built" }]

set marker [open $out/estimate.txt w]
puts $marker "database $database, parasitics estimated from placement, clock tree $tree (largest clock net $largest sinks)"
close $marker
puts "hier_estimate $level: wrote $out/parasitics/SS.spef, TT.spef, FF.spef (estimated); clock tree $tree, largest clock net $largest sinks"
