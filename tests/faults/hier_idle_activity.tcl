# Deliberate test bug: the idle run's activity replaced by the workload's
#
# Copies the workload run's activity files (top.saif and tile_N.saif in
# FAULT_POWER_BUILD/workload, by default build/hier/flow/power/workload)
# over the idle run's, as a bench that ignored +test=idle would leave them,
# so that the power ratio must fail. Run it only in a copy of the project.

set folder build/hier/flow/power
if { [info exists ::env(FAULT_POWER_BUILD)] } {
  set folder $::env(FAULT_POWER_BUILD)
}
set files [glob -nocomplain -directory $folder/workload *.saif]
if { [llength $files] == 0 || ![file isdirectory $folder/idle] } {
  puts "hier_idle_activity: no activity of the workload run in $folder/workload, or no $folder/idle"
  exit 1
}
foreach file $files {
  file copy -force $file $folder/idle/[file tail $file]
}
puts "hier_idle_activity: [llength $files] activity files of $folder/idle are now the workload's"
