# Deliberate test bug: twenty times the resistance on the top's nets into the tiles' bus pins
#
# Reads the top's parasitics (FAULT_SPEF, by default build/proj_top/6_final.spef),
# multiplies every resistance of each net that reaches a bus pin of a tile
# by twenty, as an extraction with the wrong layer's resistance would, and
# writes the file back in its place, so that the flat timing must fail on
# the bus into the tiles. Run it only in a copy of the project.

set spef build/proj_top/6_final.spef
if { [info exists ::env(FAULT_SPEF)] } {
  set spef $::env(FAULT_SPEF)
}
set scale 20.0
set in [open $spef]
set out [open $spef.fault w]

# Instance names behind the name map, where the file has one
set names {}
set section ""
set bus_net 0
set scaled 0
set lines {}
while { [gets $in line] >= 0 } {
  if { [regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)\M} $line -> section_word] } {
    set section $section_word
    if { $section == "D_NET" } {
      set bus_net 0
      set lines {}
    }
  }
  if { $section == "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> key value] } {
    dict set names $key $value
  }
  if { $section == "CONN" && [regexp {^\*I\s+(\S+):(\S+)\s} $line -> inst pin] } {
    if { [dict exists $names $inst] } {
      set inst [dict get $names $inst]
    }
    if { [regexp {^u_tile_\d+$} $inst] && [string match bus_* $pin] } {
      set bus_net 1
    }
  }
  if { $section == "RES" && $bus_net && [regexp {^(\d+\s+\S+\s+\S+\s+)(\S+)(.*)$} $line -> head value tail] } {
    set line "$head[expr { $value * $scale }]$tail"
    incr scaled
  }
  puts $out $line
}
close $in
close $out
if { $scaled == 0 } {
  file delete $spef.fault
  puts "hier_bus_resistance: no resistance of a net into a tile's bus pin found in $spef"
  exit 1
}
file rename -force $spef.fault $spef
puts "hier_bus_resistance: $scaled resistances into the tiles' bus pins scaled by $scale in $spef"
