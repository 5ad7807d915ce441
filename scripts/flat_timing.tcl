# Flat timing across the hierarchy
#
# Reads both levels' final netlists and parasitics of one corner (HIER_CORNER,
# SS or FF) from HIER_TILE_OUT and HIER_TOP_OUT, with the top's SDC of one
# mode (HIER_MODE, func, shift or scan_en). Times proj_top with its sixteen
# tiles flat. In func and shift: the worst setup and hold slack, and the
# worst paths that cross a tile's boundary (the bus and reset into the
# tiles, the links out to the ports, the scan chains in and out). In
# scan_en: the shift mode's SDC with scan_en released from its case
# analysis, so that scan_en changes while the clock runs at the shift
# period, as the integration notes allow; judges the paths from the
# scan_en port to the SE pin of every scan flop and clock gate, top and
# tiles, each of which must be timed. Prints the table and the verdict
# against zero slack, and writes the worst paths to
# HIER_REPORT/flat_timing_MODE_CORNER_paths.txt. Exits 1 on a negative slack,
# a crossing or an SE pin without paths, or an input that can't be read.

source [file join [file dirname [info script]] hier_common.tcl]
hier_inputs {HIER_MODE HIER_CORNER}
set mode $::env(HIER_MODE)
set corner $::env(HIER_CORNER)
if { $mode ni {func shift scan_en} || $corner ni {SS FF} } {
  hier_stop inputs "HIER_MODE is func, shift or scan_en and HIER_CORNER SS or FF, not $mode and $corner"
}
puts "flat_timing $mode $corner: tile $::env(HIER_TILE_OUT), top $::env(HIER_TOP_OUT)"
set source [hier_source]
set started [clock seconds]

# Read the design and constraints
hier_read_liberty $corner $::env(HIER_REPORT)/liberty
set tiles [hier_read_netlists]
hier_read_parasitics $corner $tiles
hier_read_sdc [expr { $mode == "scan_en" ? "shift" : $mode }] $source

# The last lines of a run, with the verdict; exits 1 on any failure
proc finish_run { mode corner source started failures paths_file } {
  puts "flat_timing $mode $corner: paths in $paths_file, [expr { [clock seconds] - $started }] s"
  set label [dict get {final "" estimate " (estimate: unrouted databases, estimated parasitics)" ideal " (estimate: placed databases, estimated parasitics, ideal clocks)"} $source]
  if { $failures > 0 } {
    puts "flat_timing $mode $corner: FAIL$label"
    exit 1
  }
  puts "flat_timing $mode $corner: PASS$label"
  exit 0
}

# Mode scan_en: release scan_en and judge every SE pin, then exit
proc judge_scan_enable { corner source started } {
  set port [get_ports -quiet scan_en]
  if { $port == "" } {
    hier_stop constraints "proj_top has no port scan_en"
  }
  unset_case_analysis $port
  # Every SE pin of a scan flop or clock gate, top and tiles
  set pins {}
  foreach pin [get_pins -hierarchical -quiet */SE] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [regexp {^(SDF|ICG)} $cell] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    hier_stop netlist "no SE pin of a scan flop or clock gate found"
  }
  set paths_file $::env(HIER_REPORT)/flat_timing_scan_en_${corner}_paths.txt
  file delete $paths_file
  set failures 0
  puts [format "  %-8s %10s %8s %10s  %s" check worst_ps se_pins failing "worst SE pin"]
  foreach {check side} {setup max hold min} {
    set worst ""
    set worst_pin ""
    set failing 0
    set untimed {}
    foreach pin $pins {
      set slack [get_property $pin slack_$side]
      if { $slack == "INF" || $slack > 1e20 } {
        lappend untimed [get_full_name $pin]
        continue
      }
      if { $slack < 0 } {
        incr failing
      }
      if { $worst == "" || $slack < $worst } {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if { [llength $untimed] > 0 } {
      puts "FAIL  scan_en $check: [llength $untimed] of [llength $pins] SE pins untimed, such as [join [lrange $untimed 0 2] {, }]"
      incr failures
      continue
    }
    puts [format "  %-8s %10.1f %8d %10d  %s" $check $worst [llength $pins] $failing $worst_pin]
    report_checks -from $port -to [get_pins $worst_pin] -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $paths_file
    set verdict [expr { $worst >= 0 ? "PASS" : "FAIL" }]
    puts [format "%s  scan_en %s slack %.1f ps at %s over %d SE pins, shift period, flat, at least 0" \
      $verdict $check $worst $corner [llength $pins]]
    if { $verdict == "FAIL" } {
      incr failures
    }
  }
  finish_run scan_en $corner $source $started $failures $paths_file
}

if { $mode == "scan_en" } {
  judge_scan_enable $corner $source $started
}

# Judge the whole design
set paths_file $::env(HIER_REPORT)/flat_timing_${mode}_${corner}_paths.txt
file delete $paths_file
set failures 0
puts [format "  %-8s %10s %12s %10s" check worst_ps tns_ps failing]
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  if { $worst > 1e20 } {
    puts "FAIL  $check: no constrained path in mode $mode"
    incr failures
    continue
  }
  set worst_slack($check) $worst
  puts [format "  %-8s %10.1f %12.1f %10d" $check $worst $tns $failing]
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}

# Paths across the tile boundary, by the tile pins that they pass
proc tile_pins { tiles patterns } {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet $tile/$pattern]]
    }
  }
  return $pins
}

set crossings [list \
  "bus into tiles" "top to tile" {bus_valid* bus_sof bus_eof bus_cfg bus_data*} 1 \
  "reset into tiles" "top to tile" {rst_n} 1 \
  "links to ports" "tile to top" {lnk_valid lnk_sof lnk_eof lnk_data*} 1 \
  "scan into tiles" "top to tile" {scan_in*} [expr { $mode == "shift" }] \
  "scan out of tiles" "tile to top" {scan_out*} [expr { $mode == "shift" }]]
puts [format "  %-18s %-12s %9s %9s  %s" crossing direction setup_ps hold_ps "worst setup path"]
set verdicts {}
foreach {name direction patterns required} $crossings {
  set pins [tile_pins $tiles $patterns]
  if { [llength $pins] == 0 } {
    puts "FAIL  $name: no tile pin matches $patterns"
    incr failures
    continue
  }
  set row {}
  set worst_path ""
  foreach side {max min} {
    # Search once, then report the path found as report_checks would
    set options [list -through $pins -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    sta::parse_report_path_options report_checks options full 0
    set ends [sta::find_timing_paths_cmd report_checks options]
    set slack ""
    foreach end $ends {
      set value [get_property $end slack]
      if { $slack == "" || $value < $slack } {
        set slack $value
        if { $side == "max" } {
          set worst_path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
        }
      }
    }
    lappend row $slack
    sta::redirect_file_append_begin $paths_file
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
  lassign $row setup hold
  if { $setup == "" && $hold == "" } {
    if { $required } {
      lappend verdicts "FAIL  $name: no timed path through [llength $pins] tile pins in mode $mode"
      incr failures
    } else {
      puts [format "  %-18s %-12s %9s %9s  %s" $name $direction - - "no timed path in mode $mode"]
    }
    continue
  }
  set shown [lmap slack $row { expr { $slack == "" ? "-" : [format %.1f $slack] } }]
  puts [format "  %-18s %-12s %9s %9s  %s" $name $direction {*}$shown $worst_path]
  set worst [tcl::mathfunc::min {*}[lmap slack $row { expr { $slack == "" ? 0 : $slack } }]]
  lappend verdicts [format "%s  %s: setup %s ps, hold %s ps at %s, mode %s" [expr { $worst >= 0 ? "PASS" : "FAIL" }] \
    $name {*}$shown $corner $mode]
}
puts [join $verdicts \n]

# Judge against zero slack
foreach check {setup hold} {
  if { ![info exists worst_slack($check)] } {
    continue
  }
  set verdict [expr { $worst_slack($check) >= 0 ? "PASS" : "FAIL" }]
  puts [format "%s  %s slack %.1f ps at %s, mode %s, flat, at least 0" $verdict $check $worst_slack($check) $corner $mode]
  if { $verdict == "FAIL" } {
    incr failures
  }
}
finish_run $mode $corner $source $started $failures $paths_file
