# Idle over full-load standard-cell power, flat
#
# Reads both levels' final netlists from HIER_TILE_OUT and HIER_TOP_OUT,
# the kit's Liberty of one corner (HIER_CORNER, TT or SS), the parasitics
# of that corner (TT only, since leakage needs none), the top's func SDC
# for the clock and the ports' drivers and loads, and the switching
# activity of the top bench's workload and idle runs from POWER_BUILD/RUN:
# top.saif for the top's netlist and tile_N.saif for tile N, which the
# tile's netlist gave when it replayed what tile N saw in the bench
# (hier.mk says how). For each run, sums the power of every standard cell,
# the map SRAMs left out, and splits it into the clock tree (cells that
# carry the clock), registers and other logic, and into the top and the
# tiles. At TT it prints idle over full load against 15% (Requirements,
# item 5) and the leakage; at SS only the leakage, with the timer's
# default activity. Writes each run's power report to
# HIER_REPORT/power_RUN_CORNER.txt. Exits 1 on a ratio over 15%, a run
# whose activity misses a cell pin, or an input that can't be read.

source [file join [file dirname [info script]] hier_common.tcl]
hier_inputs {POWER_BUILD HIER_CORNER}
set corner $::env(HIER_CORNER)
if { $corner ni {TT SS} } {
  hier_stop inputs "HIER_CORNER is TT or SS, not $corner"
}
set limit_pct 15.0
set runs [dict get {TT {workload idle} SS {}} $corner]
puts "power_ratio $corner: tile $::env(HIER_TILE_OUT), top $::env(HIER_TOP_OUT)"
set source [hier_source]
set started [clock seconds]

# Read the design and constraints; leakage needs no parasitics, so SS reads none
hier_read_liberty $corner $::env(HIER_REPORT)/liberty
set tiles [hier_read_netlists]
if { $corner == "TT" } {
  hier_read_parasitics $corner $tiles
}
hier_read_sdc func $source 0

# Activity files of each run: the top's, then each tile's replay
foreach run $runs {
  set files($run) [list $::env(POWER_BUILD)/$run/top.saif power_dump/bench/dut ""]
  foreach tile $tiles {
    regexp {(\d+)$} $tile -> number
    lappend files($run) $::env(POWER_BUILD)/$run/tile_$number.saif power_replay/dut $tile
  }
  foreach {file scope prefix} $files($run) {
    if { ![file exists $file] } {
      hier_stop activity "$file does not exist"
    }
  }
}

# Sort the cells once: level, and clock tree, register or logic
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
array set kind {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if { [string match fakeram* $cell] } {
    continue
  }
  set level top
  if { [regexp {^(u_tile_\d+)/} $name -> tile] && $tile in $tiles } {
    set level tiles
  }
  set group logic
  if { [dict exists $registers $name] } {
    set group registers
  } else {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if { [sta::is_clock $pin] } {
        set group clock
      }
    }
  }
  set kind($name) [list $inst $level $group]
}
puts "power_ratio $corner: [array size kind] standard cells, map SRAMs left out"

# A name of the SAIF file as the timer finds it: an escaped bracket there is
# a bus index, a bare one belongs to an escaped Verilog name
proc saif_name { name } {
  return [string map [list "\\\[" {[} "\\\]" {]} {[} {\[} {]} {\]}] $name]
}

# Activity of one SAIF file, set on every pin of each net that it names
# below SCOPE, with PREFIX before the names. The simulator inlines most
# cells but keeps each net of the netlists, so the file names nets, and
# OpenSTA's reader, which looks only for pins, would miss most of them.
# Returns the count of nets set.
proc annotate { file scope prefix } {
  set stream [open $file]
  set timescale ""
  set duration ""
  set path {}
  set depth [llength [split $scope /]]
  set leaf {}
  set nets 0
  set lost {}
  set seconds 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name] } {
      lappend path [saif_name $name]
      continue
    }
    if { [regexp {^\s*\(NET\s*$} $line] } {
      lappend path ""
      continue
    }
    if { [regexp {^\s*\)\s*$} $line] } {
      set path [lrange $path 0 end-1]
      continue
    }
    if { $seconds == 0 } {
      regexp {^\s*\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $line -> count unit
      regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration
      if { [info exists unit] && $duration != "" } {
        set seconds [expr { $duration * $count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit] }]
      }
    }
    if { ![regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$} $line -> name high toggles] } {
      continue
    }
    if { [join [lrange $path 0 [expr { $depth - 1 }]] /] != $scope } {
      continue
    }
    if { $seconds == 0 } {
      hier_stop activity "$file has no TIMESCALE or DURATION ahead of its first net"
    }
    set local [join [lrange $path $depth end-1] /]
    if { $prefix != "" } {
      set local [string trimright "$prefix/$local" /]
    } elseif { [regexp {^(u_tile_\d+)(/|$)} $local] } {
      # The tiles' RTL in the top's run; their replays give the activity
      continue
    }
    # Look names up exactly; a pattern search takes fifteen times as long
    if { ![dict exists $leaf $local] } {
      set cell [expr { $local == "" ? "NULL" : [sta::find_instance $local] }]
      dict set leaf $local [expr { $cell != "NULL" && ![get_property $cell is_hierarchical] }]
    }
    set name [saif_name $name]
    set full [expr { $local == "" ? $name : "$local/$name" }]
    set pins {}
    if { [dict get $leaf $local] } {
      set pin [sta::find_pin $full]
      if { $pin != "NULL" } {
        set pins [list $pin]
      }
    } elseif { [set net [sta::find_net $full]] != "NULL" } {
      set pins [get_pins -quiet -of_objects $net]
    }
    if { $local == "" && [set port [get_ports -quiet $name]] != "" } {
      lappend pins [sta::get_port_pin $port]
    }
    if { [llength $pins] == 0 } {
      lappend lost $full
      continue
    }
    # Transitions a second; set_power_activity would take them per ps, at a
    # cost of minutes over a million nets
    set density [expr { $toggles / $seconds }]
    set duty [expr { min(1.0, double($high) / $duration) }]
    foreach pin $pins {
      sta::set_power_pin_activity $pin $density $duty
    }
    incr nets
  }
  close $stream
  if { $nets == 0 } {
    hier_stop activity "$file names no net of the design under $scope"
  }
  if { [llength $lost] > 0 } {
    puts "power_ratio: [llength $lost] names of $file match no pin, such as [join [lrange $lost 0 2] {, }]"
  }
  return $nets
}

# Power of one run: a dict of {level group} {total leakage} in watts
proc run_power { run } {
  global kind files corner
  set nets 0
  foreach {file scope prefix} $files($run) {
    incr nets [annotate $file $scope $prefix]
  }
  puts "power_ratio $run: activity of $nets nets from [expr { [llength $files($run)] / 3 }] files"
  set text [with_output_to_variable report { report_activity_annotation -report_unannotated }]
  set cells {}
  set ports {}
  set counted 0
  foreach line [split $report \n] {
    if { [regexp {^(\w+)\s+(\d+)$} $line -> source count] } {
      incr counted
    } elseif { [regexp {^ (\S+)$} $line -> pin] } {
      if { [string first / $pin] > 0 } {
        # A cell's internal pins (a flop's IQN, a clock gate's IQ) carry no power of their own
        set object [sta::find_pin $pin]
        if { $object == "NULL" || [get_property $object direction] != "internal" } {
          lappend cells $pin
        }
      } else {
        lappend ports $pin
      }
    } elseif { $line != "" && $line != "Unannotated pins:" } {
      hier_stop activity "report_activity_annotation line not understood: '$line'"
    }
  }
  if { $counted == 0 } {
    hier_stop activity "report_activity_annotation gave no count"
  }
  if { [llength $cells] > 0 } {
    hier_stop activity "[llength $cells] cell pins have no activity from run $run: [join [lrange $cells 0 4] {, }]"
  }
  if { [llength $ports] > 0 } {
    puts "power_ratio $run: ports without activity, which carry no cell's power: [join [lrange $ports 0 4] {, }]"
  }

  return [sum_power $run]
}

# Power of the standard cells under the activity set: a dict of
# {level group} {total leakage} in watts
proc sum_power { run } {
  global kind corner
  set sums {}
  foreach {name entry} [array get kind] {
    lassign $entry inst level group
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set key "$level $group"
    lassign [expr { [dict exists $sums $key] ? [dict get $sums $key] : "0 0" }] sum_total sum_leakage
    dict set sums $key [list [expr { $sum_total + $total }] [expr { $sum_leakage + $leakage }]]
  }
  report_power -digits 4 > $::env(HIER_REPORT)/power_${run}_$corner.txt
  return $sums
}

foreach run $runs {
  set sums($run) [run_power $run]
}

# Sum of a run's power over a level and group, in mW; index 0 total, 1 leakage
proc part { run level group { index 0 } } {
  set sum 0.0
  dict for {key watts} $::sums($run) {
    lassign $key this_level this_group
    if { ($level == "*" || $level == $this_level) && ($group == "*" || $group == $this_group) } {
      set sum [expr { $sum + [lindex $watts $index] }]
    }
  }
  return [expr { 1e3 * $sum }]
}

set label [dict get {final "" estimate " (estimate: unrouted databases, estimated parasitics)" ideal " (estimate: placed databases, estimated parasitics, no clock tree)"} $source]

# Leakage only at SS, with the timer's default activity, since the
# workload's changes the states that weigh a cell's leakage by a few
# percent and would take another read of every activity file
if { $corner == "SS" } {
  set sums(default) [sum_power default]
  puts [format "  %-22s %12s" "SS, mW" leakage]
  foreach {label_row level} {"standard cells" * "  top" top "  tiles" tiles} {
    puts [format "  %-22s %12.4f" $label_row [part default $level * 1]]
  }
  puts [format "power_ratio SS: leakage %.4f mW at SS with default activity, report in %s, %d s" \
    [part default * * 1] $::env(HIER_REPORT)/power_default_SS.txt [expr { [clock seconds] - $started }]]
  puts "power_ratio SS: PASS$label"
  exit 0
}

# Print the split and judge the ratio
puts [format "  %-22s %12s %12s %9s" "TT, mW" workload idle idle_pct]
foreach {label_row level group} {
  "standard cells" * *
  "  clock tree" * clock
  "  registers" * registers
  "  logic" * logic
  "  top" top *
  "  top clock tree" top clock
  "  tiles" tiles *
  "  tiles' clock tree" tiles clock
} {
  set full [part workload $level $group]
  set idle [part idle $level $group]
  puts [format "  %-22s %12.3f %12.3f %8.1f%%" $label_row $full $idle [expr { $full > 0 ? 100.0 * $idle / $full : 0.0 }]]
}
puts [format "  %-22s %12.4f %12.4f" "  leakage" [part workload * * 1] [part idle * * 1]]
set full [part workload * *]
set idle [part idle * *]
if { $full <= 0 } {
  hier_stop power "the workload's standard-cell power is $full mW"
}
set ratio [expr { 100.0 * $idle / $full }]
set clock_share [expr { $idle > 0 ? 100.0 * [part idle * clock] / $idle : 0.0 }]
puts [format "power_ratio TT: the clock tree is %.1f%% of the idle standard-cell power" $clock_share]
puts [format "power_ratio TT: leakage %.4f mW at TT under the workload's activity" [part workload * * 1]]
set verdict [expr { $ratio <= $limit_pct ? "PASS" : "FAIL" }]
puts [format "%s  idle %.3f mW over full load %.3f mW is %.1f%% at TT, at most %.0f%%" $verdict $idle $full $ratio $limit_pct]
puts "power_ratio TT: reports in $::env(HIER_REPORT)/power_workload_TT.txt and power_idle_TT.txt, [expr { [clock seconds] - $started }] s"
if { $verdict == "FAIL" } {
  puts "power_ratio TT: FAIL$label"
  exit 1
}
puts "power_ratio TT: PASS$label"
