# Static IR drop of both levels, summed per rail
#
# Reads the sign-off reports of the tile and the top (IR_TILE_REPORT and
# IR_TOP_REPORT, each level's report.json). Takes each level's worst static
# drop on every supply net from the items drop/NET of its ir check, checks
# them against its figure ir_drop_pct, adds the tile's and the top's drop
# for each rail, since they add in series, and holds the sum to 3% of the
# supply (Requirements, item 5). Each level's drop is shown against its
# share (Specification, section Power grid and IR drop), which the level's
# own sign-off holds. Writes nothing. Exits 1 on a sum over 3%, or on a
# report, check, item or figure that is missing or can't be read.

package require json

set limit_pct 3.0
set share_pct [dict create proj_tile 0.6 proj_top 2.4]

foreach name {IR_TILE_REPORT IR_TOP_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL  inputs: $name must be set"
    exit 1
  }
}

# Drops of one level's run: a dict of rail {pct mV status}, or a FAIL line
proc level_drops { level path } {
  if { ![file exists $path] } {
    return -code error "$path does not exist"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if { [catch { json::json2dict $text } report] } {
    return -code error "$path is not JSON: $report"
  }
  if { ![dict exists $report top] || [dict get $report top] != $level } {
    return -code error "$path is not a run of $level"
  }
  if { ![dict exists $report checks ir] } {
    return -code error "$path has no ir check (was it left out of the run?)"
  }
  set check [dict get $report checks ir]
  set drops {}
  foreach item [dict get $check items] {
    set name [dict get $item name]
    if { ![regexp {^drop/(.+)$} $name -> rail] } {
      continue
    }
    set text [dict get $item text]
    if { ![regexp {^(\S+) % \(at most \S+\), (\S+) mV at } $text -> pct mv] ||
         ![string is double -strict $pct] || ![string is double -strict $mv] } {
      return -code error "$path: item $name not understood: '$text'"
    }
    dict set drops $rail [list $pct $mv [dict get $item status]]
  }
  if { [dict size $drops] == 0 } {
    return -code error "$path: the ir check ([dict get $check status]) gives no drop/NET item"
  }

  # The level's figure is the worst of its rails
  if { ![dict exists $report figures ir_drop_pct] } {
    return -code error "$path has no figure ir_drop_pct"
  }
  set figure [dict get $report figures ir_drop_pct]
  set worst [tcl::mathfunc::max {*}[lmap {rail entry} $drops { lindex $entry 0 }]]
  if { abs($figure - $worst) > 1e-3 * max(abs($figure), 1e-3) } {
    return -code error "$path: figure ir_drop_pct $figure differs from its worst rail, $worst"
  }
  return $drops
}

puts "ir_sum: tile $::env(IR_TILE_REPORT), top $::env(IR_TOP_REPORT)"
set failures 0
foreach {level variable} {proj_tile IR_TILE_REPORT proj_top IR_TOP_REPORT} {
  if { [catch { level_drops $level $::env($variable) } drops($level)] } {
    puts "FAIL  $level: $drops($level)"
    exit 1
  }
}

# Add the levels' drops rail by rail
set rails [lsort -unique [concat [dict keys $drops(proj_tile)] [dict keys $drops(proj_top)]]]
set verdicts {}
puts [format "  %-6s %9s %9s %9s %9s  %s" rail tile_pct top_pct sum_pct sum_mV "levels' own checks"]
foreach rail $rails {
  foreach level {proj_tile proj_top} {
    if { ![dict exists $drops($level) $rail] } {
      lappend verdicts "FAIL  $rail: $level reports no drop on it"
      incr failures
      continue 2
    }
  }
  lassign [dict get $drops(proj_tile) $rail] tile_pct tile_mv tile_status
  lassign [dict get $drops(proj_top) $rail] top_pct top_mv top_status
  set sum_pct [expr { $tile_pct + $top_pct }]
  set sum_mv [expr { $tile_mv + $top_mv }]
  puts [format "  %-6s %9.3f %9.3f %9.3f %9.2f  tile %s, top %s" $rail $tile_pct $top_pct $sum_pct $sum_mv $tile_status $top_status]
  foreach level {proj_tile proj_top} pct [list $tile_pct $top_pct] {
    if { $pct > [dict get $share_pct $level] } {
      lappend verdicts [format "NOTE  %s: %s drops %.3f%%, over its share of %.1f%%" $rail $level $pct [dict get $share_pct $level]]
    }
  }
  set verdict [expr { $sum_pct <= $limit_pct ? "PASS" : "FAIL" }]
  lappend verdicts [format "%s  %s: %.3f%% (%.2f mV) over both levels, at most %.1f%%" $verdict $rail $sum_pct $sum_mv $limit_pct]
  if { $verdict == "FAIL" } {
    incr failures
  }
}
puts [join $verdicts \n]

if { $failures > 0 } {
  puts "ir_sum: FAIL"
  exit 1
}
puts "ir_sum: PASS"
