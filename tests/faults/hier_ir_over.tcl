# Deliberate test bug: the top's drop on VDD raised so that the levels' sum passes 3%
#
# Reads the top's test report of the IR sum (FAULT_REPORT, by default
# tests/cases/hier/ir_top.json), raises its drop on VDD and its figure
# ir_drop_pct from 2.2% to 2.8%, so that with the tile's 0.41% the sum
# passes 3%, and writes it back in its place. The IR sum must then fail on
# VDD. Run it only in a copy of the project.

set report tests/cases/hier/ir_top.json
if { [info exists ::env(FAULT_REPORT)] } {
  set report $::env(FAULT_REPORT)
}
set file [open $report]
set text [read $file]
close $file
set count [regsub {"text": "2\.2 % \(at most 2\.4\), 15\.4 mV} $text {"text": "2.8 % (at most 2.4), 19.6 mV} text]
incr count [regsub {"ir_drop_pct": 2\.2\M} $text {"ir_drop_pct": 2.8} text]
if { $count != 2 } {
  puts "hier_ir_over: $report does not hold the expected drop on VDD"
  exit 1
}
set file [open $report w]
puts -nonewline $file $text
close $file
puts "hier_ir_over: drop on VDD of the top raised to 2.8% in $report"
