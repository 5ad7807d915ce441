# Flat clock insertion and skew of the top with its tiles
#
# Reads both levels' final netlists and parasitics of one corner
# (HIER_CORNER) from HIER_TILE_OUT and HIER_TOP_OUT, with the top's func
# SDC and propagated clocks. Takes each register's clock arrival, midway
# between its early and late arrival, over the top's own registers and the
# tiles' internal flops, and prints the insertion delay and spread of each
# group and each tile. Holds the port registers (the lane input registers
# and the link registers inside the tiles) and the registers on bus paths
# (the top's bus stages and the tiles' flops) within 5% of the period of
# the port registers' mean arrival (Specification, section Clock plan).
# Writes every register's arrival to HIER_REPORT/clock_arrivals_CORNER.tsv.
# Exits 1 on a register outside the window, a missing clock tree, or an
# input that can't be read.

source [file join [file dirname [info script]] hier_common.tcl]
hier_inputs {HIER_CORNER}
set corner $::env(HIER_CORNER)
if { $corner ni {SS TT FF} } {
  hier_stop inputs "HIER_CORNER is SS, TT or FF, not $corner"
}
puts "clock_report $corner: tile $::env(HIER_TILE_OUT), top $::env(HIER_TOP_OUT)"
set source [hier_source]
if { $source == "ideal" } {
  hier_stop "clock tree" "a level has no clock tree, so insertion and skew can't be measured"
}
set started [clock seconds]

# Read the design and constraints
hier_read_liberty $corner $::env(HIER_REPORT)/liberty
set tiles [hier_read_netlists]
hier_read_parasitics $corner $tiles
hier_read_sdc func $source 0
set period [get_property [get_clocks clk] period]
set window [expr { 0.05 * $period }]

# Arrival of every register's clock pin, midway between early and late
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    error "[get_full_name $pin] has no clock arrival ($early, $late)"
  }
  return [expr { ($early + $late) / 2.0 }]
}

set table [open $::env(HIER_REPORT)/clock_arrivals_$corner.tsv w]
puts $table "register\tgroup\tcell\tarrival_ps"
array set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  set name [get_full_name [$pin instance]]
  set group top
  if { [regexp {^(u_tile_\d+)/} $name -> tile] && $tile in $tiles } {
    set group $tile
  } elseif { [string match fakeram* $cell] } {
    set group sram
  }
  if { [catch { arrival $pin } value] } {
    hier_stop arrival $value
  }
  set arrivals($name) $value
  lappend members($group) $name
  puts $table "$name\t$group\t$cell\t[format %.2f $value]"
}
close $table
if { ![info exists members(top)] } {
  hier_stop registers "no register of the top's own was found"
}

# Statistics of a list of registers: count, least, mean and largest arrival
proc spread { names } {
  set values [lmap name $names { set ::arrivals($name) }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Port registers: the lane input registers and the registers that drive the links and status
set inputs [lmap cell [get_fanout -flat -from [get_ports {trk*_valid trk*_sof trk*_eof trk*_data*}] -endpoints_only -only_cells] { get_full_name $cell }]
set outputs [lmap cell [get_fanin -flat -to [get_ports {lnk*_valid lnk*_sof lnk*_eof lnk*_data* stat_err*}] -startpoints_only -only_cells] { get_full_name $cell }]
set ports {}
foreach name [lsort -unique [concat $inputs $outputs]] {
  if { [info exists arrivals($name)] } {
    lappend ports $name
  }
}
if { [llength $ports] == 0 } {
  hier_stop registers "no register on a port path"
}
lassign [spread $ports] count least mean largest
set port_mean $mean

# Top registers that launch the bus, the reset and the root gate enables into the tiles
set bus_pins {}
foreach tile $tiles {
  set bus_pins [concat $bus_pins [get_pins $tile/bus_*] [get_pins $tile/rst_n]]
}
set bus {}
foreach cell [get_fanin -flat -to $bus_pins -startpoints_only -only_cells] {
  set name [get_full_name $cell]
  if { [info exists arrivals($name)] && [lsearch -exact $members(top) $name] >= 0 } {
    lappend bus $name
  }
}
set bus [lsort -unique $bus]

# Print insertion and spread by group
puts [format "  %-22s %6s %9s %9s %9s %9s %9s" group registers least_ps mean_ps largest_ps spread_ps from_mean_ps]
proc row { label names } {
  lassign [spread $names] count least mean largest
  set off [expr { max(abs($least - $::port_mean), abs($largest - $::port_mean)) }]
  puts [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $label $count $least $mean $largest [expr { $largest - $least }] $off]
  return $off
}
set all {}
foreach group [array names members] {
  set all [concat $all $members($group)]
}
row "all registers" $all
row "port registers" $ports
row "top's own" $members(top)
if { [llength $bus] > 0 } {
  row "top's bus stages" $bus
}
if { [info exists members(sram)] } {
  row "map SRAMs" $members(sram)
}
set tile_registers {}
foreach tile $tiles {
  set tile_registers [concat $tile_registers $members($tile)]
}
row "tiles' flops" $tile_registers

# Each tile: arrival at its clock pin, and its own insertion delay to its flops
puts [format "  %-10s %9s %9s %9s %9s %9s %9s %9s" tile clk_pin_ps least_ps mean_ps largest_ps spread_ps insertion_ps from_mean_ps]
foreach tile $tiles {
  lassign [spread $members($tile)] count least mean largest
  # The timer gives no arrival at a hierarchical pin, so take the earliest of the cells that it feeds
  set at_pin ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
    if { [get_property $pin direction] == "input" && ![catch { arrival $pin } value] } {
      set at_pin [expr { $at_pin == "" ? $value : min($at_pin, $value) }]
    }
  }
  if { $at_pin == "" } {
    hier_stop arrival "no cell behind $tile/clk has a clock arrival"
  }
  set off [expr { max(abs($least - $port_mean), abs($largest - $port_mean)) }]
  puts [format "  %-10s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $tile $at_pin $least $mean $largest [expr { $largest - $least }] \
    [expr { $mean - $at_pin }] $off]
}

# Judge the port registers and the bus and tile registers against the window
set failures 0
foreach {label names} [list "port registers" $ports "bus and tile registers" [concat $bus $tile_registers]] {
  set worst ""
  set off 0
  foreach name $names {
    set this [expr { abs($arrivals($name) - $port_mean) }]
    if { $this >= $off } {
      set off $this
      set worst $name
    }
  }
  set verdict [expr { $off <= $window ? "PASS" : "FAIL" }]
  puts [format "%s  %s: %.1f ps from the port registers' mean of %.1f ps at %s (%s), at most %.1f ps (5%% of %.0f ps)" \
    $verdict $label $off $port_mean $corner $worst $window $period]
  if { $verdict == "FAIL" } {
    incr failures
  }
}

# The timer's own skew report, for the record
report_clock_skew -setup -digits 1 > $::env(HIER_REPORT)/clock_skew_$corner.txt
report_clock_latency -digits 1 >> $::env(HIER_REPORT)/clock_skew_$corner.txt
puts "clock_report $corner: arrivals in $::env(HIER_REPORT)/clock_arrivals_$corner.tsv, [expr { [clock seconds] - $started }] s"
set label [dict get {final "" estimate " (estimate: unrouted databases, estimated parasitics)"} $source]
if { $failures > 0 } {
  puts "clock_report $corner: FAIL$label"
  exit 1
}
puts "clock_report $corner: PASS$label"
