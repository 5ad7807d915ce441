# Deliberate test bug: the idle windows' activity replaced by full load's
#
# Copies the activity files of the workload run's full-load window
# (top.full_load.saif, tile_N.full_load.saif and the files before them, in
# FAULT_POWER_BUILD/workload, by default build/hier/flow/power/workload)
# over those of the idle run's two windows, each keeping its own DURATION,
# as a bench that ignored +test=idle would leave them with the idle
# windows' bounds, so that the power ratio must fail. Run it only in a copy
# of the project.

set folder build/hier/flow/power
if { [info exists ::env(FAULT_POWER_BUILD)] } {
  set folder $::env(FAULT_POWER_BUILD)
}
set files [glob -nocomplain -directory $folder/workload *.full_load.saif]
if { [llength $files] == 0 || ![file isdirectory $folder/idle] } {
  puts "hier_idle_activity: no activity of the full-load window in $folder/workload, or no $folder/idle"
  exit 1
}

# Read a whole file
proc read_text { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

set count 0
foreach file $files {
  set stem [string range [file tail $file] 0 end-[string length .full_load.saif]]
  foreach window {empty_events no_frames} {
    foreach suffix {.saif .before.saif} {
      set source $folder/workload/$stem.full_load$suffix
      set target $folder/idle/$stem.$window$suffix
      if { ![file exists $source] || ![file exists $target] } {
        puts "hier_idle_activity: $source or $target does not exist"
        exit 1
      }
      if { ![regexp {\(DURATION \d+\)} [read_text $target] duration] } {
        puts "hier_idle_activity: $target has no DURATION line"
        exit 1
      }
      set text [read_text $source]
      if { [regsub {\(DURATION \d+\)} $text $duration text] != 1 } {
        puts "hier_idle_activity: $source has no DURATION line"
        exit 1
      }
      set stream [open $target w]
      puts -nonewline $stream $text
      close $stream
      incr count
    }
  }
}
puts "hier_idle_activity: $count activity files of $folder/idle are now those of the full-load window"
