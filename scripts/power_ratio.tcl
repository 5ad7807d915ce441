# Idle over full-load standard-cell power, flat
#
# Reads both levels' final netlists from HIER_TILE_OUT and HIER_TOP_OUT,
# the kit's Liberty and the parasitics of one corner (HIER_CORNER, SS or
# TT), the top's func SDC for the clock and the ports' drivers and loads,
# and the switching activity of three power windows of the top bench from
# POWER_BUILD/RUN: full load in the workload run, and empty events and no
# frames in the idle run. A window's bounds are the FIGURE lines of the
# bench's log (top.log), which must end in BENCH PASS and state the window
# clear of reset and configuration packets. Its activity is top.NAME.saif
# for the top's netlist and tile_N.NAME.saif for tile N, which the tile's
# netlist gave when it replayed what tile N saw in the bench (hier.mk says
# how), each read with the file before it, NAME.before.saif, whose parity
# gives each bit's value at the window's start (power_window.svh). For each
# window, sums the power of every standard cell, the map SRAMs left out, and
# splits it into the clock tree (cells that carry the clock), registers and
# other logic, and into the top and the tiles. Prints the power of each idle
# window over full load with the leakage; at SS it judges both against 15%
# (Requirements, item 5) and prints the leakage with the timer's default
# activity too, at TT it prints them beside. Writes each window's power
# report to HIER_REPORT/power_NAME_CORNER.txt. Exits 1 on a ratio over 15%
# at SS, a window that is missing, of no length or not clear, an activity
# file whose bounds are not its window's, a window whose activity misses a
# cell pin, or an input that can't be read.

source [file join [file dirname [info script]] hier_common.tcl]
hier_inputs {POWER_BUILD HIER_CORNER}
set corner $::env(HIER_CORNER)
if { $corner ni {TT SS} } {
  hier_stop inputs "HIER_CORNER is TT or SS, not $corner"
}
set limit_pct 15.0
set judged SS
puts "power_ratio $corner: tile $::env(HIER_TILE_OUT), top $::env(HIER_TOP_OUT)"
set source [hier_source]
set started [clock seconds]

# Power windows and the bench runs that hold them; full load comes first
set windows {full_load workload empty_events idle no_frames idle}

# Bounds of a window in ps from the bench's log, with the checks of its run
proc window_bounds { name run } {
  set log $::env(POWER_BUILD)/$run/top.log
  if { ![file exists $log] } {
    hier_stop window "$log does not exist"
  }
  set stream [open $log]
  set verdict ""
  set cleared 0
  set cycles 0
  while { [gets $stream line] >= 0 } {
    regexp {^BENCH (PASS|FAIL)$} $line -> verdict
    if { [regexp "^WINDOW $name: cycles \\d+ to \\d+, (\\d+) cycles, \\S+ to \\S+ ns, clear of reset and configuration packets$" $line -> cycles] } {
      set cleared 1
    }
    regexp "^FIGURE power_${name}_from_ns (\\d+\\.\\d+)$" $line -> from_ns
    regexp "^FIGURE power_${name}_to_ns (\\d+\\.\\d+)$" $line -> to_ns
  }
  close $stream
  if { $verdict != "PASS" } {
    hier_stop window "run $run ends in [expr { $verdict == "" ? "no verdict" : "BENCH $verdict" }], see $log"
  }
  if { !$cleared || ![info exists from_ns] || ![info exists to_ns] } {
    hier_stop window "run $run states no window $name clear of reset and configuration packets with its bounds, see $log"
  }
  set from_ps [expr { round($from_ns * 1000) }]
  set to_ps [expr { round($to_ns * 1000) }]
  if { $cycles < 1 || $to_ps <= $from_ps } {
    hier_stop window "window $name of run $run, $from_ns to $to_ns ns over $cycles cycles, has no length"
  }
  puts "power_ratio $::corner: window $name of run $run, $from_ns to $to_ns ns, $cycles cycles"
  return [list $from_ps $to_ps]
}

# Time in ps at which an activity file ends, from its DURATION and TIMESCALE
proc saif_end { path } {
  if { ![file exists $path] } {
    hier_stop activity "$path does not exist"
  }
  set stream [open $path]
  set unit ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $line -> count name] } {
      set unit [expr { $count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $name] }]
    }
    if { [regexp {^\s*\(DURATION\s+(\d+)\)} $line -> duration] && $unit != "" } {
      close $stream
      return [expr { round($duration * $unit / 1e-12) }]
    }
  }
  close $stream
  hier_stop activity "$path has no TIMESCALE and DURATION"
}

# Window bounds, before the design is read
foreach {name run} $windows {
  set bounds($name) [window_bounds $name $run]
}

# Read the design and constraints
hier_read_liberty $corner $::env(HIER_REPORT)/liberty
set tiles [hier_read_netlists]
hier_read_parasitics $corner $tiles
hier_read_sdc func $source 0

# Activity files of each window, the top's, then each tile's replay, each
# ending at the window's end and its file before at the window's start
foreach {name run} $windows {
  set folder $::env(POWER_BUILD)/$run
  set files($name) [list $folder/top.$name.saif power_dump/bench/dut ""]
  foreach tile $tiles {
    regexp {(\d+)$} $tile -> number
    lappend files($name) $folder/tile_$number.$name.saif power_replay/dut $tile
  }
  lassign $bounds($name) from_ps to_ps
  foreach {file scope prefix} $files($name) {
    set before [file rootname $file].before.saif
    if { [saif_end $before] != $from_ps || [saif_end $file] != $to_ps } {
      hier_stop activity "$before and $file end at [saif_end $before] and [saif_end $file] ps, not at the bounds of window $name, $from_ps and $to_ps ps"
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

# Activity of one window's SAIF file, set on every pin of each net that it
# names below SCOPE, with PREFIX before the names. The file before it has
# the same lines, and each count is taken less that file's parity. Both
# files' DURATION must be the window's bounds, FROM_PS and TO_PS. The
# simulator inlines most cells but keeps each net of the netlists, so the
# file names nets, and OpenSTA's reader, which looks only for pins, would
# miss most of them. Returns the count of nets set.
proc annotate { file scope prefix from_ps to_ps } {
  set before [file rootname $file].before.saif
  set stream [open $file]
  set prior [open $before]
  set path {}
  set depth [llength [split $scope /]]
  set leaf {}
  set nets 0
  set lost {}
  set unit ""
  set seconds 0
  set number 0
  set net_line {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$}
  while { [gets $stream line] >= 0 } {
    incr number
    if { [gets $prior line_before] < 0 } {
      hier_stop activity "$before ends at line $number, before $file does"
    }

    # Window bounds and units
    if { [regexp {^\s*\(DURATION\s+(\d+)\)} $line -> end] } {
      if { ![regexp {^\s*\(DURATION\s+(\d+)\)} $line_before -> start] } {
        hier_stop activity "line $number of $before is not the DURATION line of $file"
      }
      if { $unit == "" } {
        hier_stop activity "$file has no TIMESCALE ahead of its DURATION"
      }
      set start_ps [expr { round($start * $unit / 1e-12) }]
      set end_ps [expr { round($end * $unit / 1e-12) }]
      if { $start_ps != $from_ps || $end_ps != $to_ps } {
        hier_stop activity "$before and $file cover $start_ps to $end_ps ps, not the window's $from_ps to $to_ps ps"
      }
      set duration [expr { $end - $start }]
      set seconds [expr { $duration * $unit }]
      continue
    }
    if { [regexp {^\s*\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)} $line -> count name] } {
      set unit [expr { $count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $name] }]
    }
    if { ![regexp $net_line $line -> name high toggles] } {
      if { $line != $line_before } {
        hier_stop activity "line $number of $file differs from that of $before: '$line'"
      }
      if { [regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name] } {
        lappend path [saif_name $name]
      } elseif { [regexp {^\s*\(NET\s*$} $line] } {
        lappend path ""
      } elseif { [regexp {^\s*\)\s*$} $line] } {
        set path [lrange $path 0 end-1]
      }
      continue
    }
    if { ![regexp $net_line $line_before -> name_before - toggles_before] || $name_before != $name } {
      hier_stop activity "line $number of $before is not the net $name of $file"
    }
    if { [join [lrange $path 0 [expr { $depth - 1 }]] /] != $scope } {
      continue
    }
    if { $seconds == 0 } {
      hier_stop activity "$file has no DURATION ahead of its first net"
    }

    # A bit that is 1 at the window's start counts one toggle more
    set toggles [expr { $toggles - $toggles_before % 2 }]
    if { $toggles < 0 } {
      hier_stop activity "net $name of $file has no toggle, but is 1 at the window's start by $before"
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
  if { [gets $prior line_before] >= 0 } {
    hier_stop activity "$before goes on after the end of $file"
  }
  close $stream
  close $prior
  if { $nets == 0 } {
    hier_stop activity "$file names no net of the design under $scope"
  }
  if { [llength $lost] > 0 } {
    puts "power_ratio: [llength $lost] names of $file match no pin, such as [join [lrange $lost 0 2] {, }]"
  }
  return $nets
}

# Power of one window: a dict of {level group} {total leakage} in watts.
# Every window must set the same nets, so that none keeps another's activity.
proc window_power { name } {
  global files bounds
  set nets 0
  lassign $bounds($name) from_ps to_ps
  foreach {file scope prefix} $files($name) {
    incr nets [annotate $file $scope $prefix $from_ps $to_ps]
  }
  puts "power_ratio $name: activity of $nets nets from [expr { [llength $files($name)] / 3 }] files"
  if { [info exists ::window_nets] && $nets != $::window_nets } {
    hier_stop activity "window $name sets $nets nets, another $::window_nets"
  }
  set ::window_nets $nets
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
    hier_stop activity "[llength $cells] cell pins have no activity from window $name: [join [lrange $cells 0 4] {, }]"
  }
  if { [llength $ports] > 0 } {
    puts "power_ratio $name: ports without activity, which carry no cell's power: [join [lrange $ports 0 4] {, }]"
  }

  return [sum_power $name]
}

# Power of the standard cells under the activity set: a dict of
# {level group} {total leakage} in watts
proc sum_power { name } {
  global kind corner
  set sums {}
  foreach {cell entry} [array get kind] {
    lassign $entry inst level group
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set key "$level $group"
    lassign [expr { [dict exists $sums $key] ? [dict get $sums $key] : "0 0" }] sum_total sum_leakage
    dict set sums $key [list [expr { $sum_total + $total }] [expr { $sum_leakage + $leakage }]]
  }
  report_power -digits 4 > $::env(HIER_REPORT)/power_${name}_$corner.txt
  return $sums
}

# Sum of a window's power over a level and group, in mW; index 0 total, 1 leakage
proc part { name level group { index 0 } } {
  set sum 0.0
  dict for {key watts} $::sums($name) {
    lassign $key this_level this_group
    if { ($level == "*" || $level == $this_level) && ($group == "*" || $group == $this_group) } {
      set sum [expr { $sum + [lindex $watts $index] }]
    }
  }
  return [expr { 1e3 * $sum }]
}

# Leakage with the timer's default activity at SS, before any window's
# activity is set, as the Vt step records it
if { $corner == $judged } {
  set sums(default) [sum_power default]
  puts [format "power_ratio %s: leakage %.4f mW with default activity (top %.4f, tiles %.4f), report in %s" $corner \
    [part default * * 1] [part default top * 1] [part default tiles * 1] $::env(HIER_REPORT)/power_default_$corner.txt]
}

foreach {name run} $windows {
  set sums($name) [window_power $name]
}

set label [dict get {final "" estimate " (estimate: unrouted databases, estimated parasitics)" ideal " (estimate: placed databases, estimated parasitics, no clock tree)"} $source]

# Print the split, each idle window beside full load
set idle_windows [lrange [dict keys $windows] 1 end]
puts [format "  %-22s %12s %12s %7s %12s %7s" "$corner, mW" full_load empty_events % no_frames %]
foreach {label_row level group index} {
  "standard cells" * * 0
  "  clock tree" * clock 0
  "  registers" * registers 0
  "  logic" * logic 0
  "  top" top * 0
  "  top clock tree" top clock 0
  "  tiles" tiles * 0
  "  tiles' clock tree" tiles clock 0
  "  leakage" * * 1
} {
  set full [part full_load $level $group $index]
  set row [format "  %-22s %12.4f" $label_row $full]
  foreach name $idle_windows {
    set idle [part $name $level $group $index]
    append row [format " %12.4f %6.1f%%" $idle [expr { $full > 0 ? 100.0 * $idle / $full : 0.0 }]]
  }
  puts $row
}

# Judge each idle window against full load at SS; give the figures at TT
set full [part full_load * *]
if { $full <= 0 } {
  hier_stop power "the full-load standard-cell power is $full mW"
}
set failed 0
foreach name $idle_windows {
  set idle [part $name * *]
  set ratio [expr { 100.0 * $idle / $full }]
  set clock_share [expr { $idle > 0 ? 100.0 * [part $name * clock] / $idle : 0.0 }]
  set text [format "idle with %s %.3f mW over full load %.3f mW is %.1f%% at %s" [string map {_ " "} $name] $idle $full \
    $ratio $corner]
  if { $corner != $judged } {
    puts "power_ratio $corner: $text, judged at $judged; the clock tree is [format %.1f $clock_share]% of it"
    continue
  }
  puts "power_ratio $corner: the clock tree is [format %.1f $clock_share]% of the idle power with [string map {_ " "} $name]"
  set verdict [expr { $ratio <= $limit_pct ? "PASS" : "FAIL" }]
  puts [format "%s  %s, at most %.0f%%" $verdict $text $limit_pct]
  if { $verdict == "FAIL" } {
    set failed 1
  }
}
puts [format "power_ratio %s: leakage %.4f mW at %s under the full-load activity" $corner [part full_load * * 1] $corner]
puts "power_ratio $corner: reports in $::env(HIER_REPORT)/power_NAME_$corner.txt, [expr { [clock seconds] - $started }] s"
if { $failed } {
  puts "power_ratio $corner: FAIL$label"
  exit 1
}
puts "power_ratio $corner: PASS$label"
