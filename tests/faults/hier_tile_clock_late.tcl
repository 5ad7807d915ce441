# Deliberate test bug: a delay cell at the root of the tile's clock tree
#
# Reads the tile's netlist (FAULT_NETLIST, by default build/proj_tile/6_final.v),
# gives every buffer that takes the clock port directly the master of the
# slow delay cell HB4xp67_ASAP7_75t_R, which has the same pins, and writes
# the netlist back in its place. Every tile's flops then arrive late
# against the top's, so that the flat clock report must fail. The
# parasitics still fit, since no net or pin changes. Run it only in a copy
# of the project.

set netlist build/proj_tile/6_final.v
if { [info exists ::env(FAULT_NETLIST)] } {
  set netlist $::env(FAULT_NETLIST)
}
set file [open $netlist]
set text [read $file]
close $file
set count [regsub -all {\m(BUFx\w+_ASAP7_75t_(?:R|L|SL))(\s+\S+\s+\(\.A\(clk\),)} $text {HB4xp67_ASAP7_75t_R\2} text]
if { $count == 0 } {
  puts "hier_tile_clock_late: no buffer takes clk directly in $netlist"
  exit 1
}
set file [open $netlist w]
puts -nonewline $file $text
close $file
puts "hier_tile_clock_late: $count buffers on the clock port made HB4xp67_ASAP7_75t_R in $netlist"
