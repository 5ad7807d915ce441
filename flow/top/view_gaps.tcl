# Margins at the tiles' clock pins for the top's ECO rounds and Vt step
#
# Reads the top's SDC (constraints/proj_top.sdc) for its clock uncertainty.
# Sets, on each tile's clock pin, that uncertainty plus the gap by which
# flat timing reads the paths into a tile worse than the tile's view, so
# that the repairs and the Vt step keep that much more slack there. Writes
# nothing. Sourced by flow/top/eco.tcl after the SDC, and read as part of
# the SDC of the Vt step (flow/top/vt_timing.sdc). Sign-off and the final
# reports read the top's SDC alone.
#
# The gaps: on top-route-8, u_tile_11/bus_data[65] kept +5.8 ps at SS in
# the flow and -8.0 ps flat, and the bus into the tiles +5.0 ps of hold at
# FF in the flow and -0.1 ps flat; on top-route-9, u_tile_3/bus_data[81]
# kept +7.9 ps at SS in the flow and -8.3 ps flat (16.2 ps), since the Vt
# step, which read the SDC alone, had spent the margin that the ECO kept
# there.
set tile_view_setup_gap_ps 18
set tile_view_hold_gap_ps 6

set view_gaps_sdc constraints/proj_top.sdc
set file [open $view_gaps_sdc]
set view_gaps_text [read $file]
close $file
foreach check {setup hold} {
  if { ![regexp "set_clock_uncertainty -$check (\[0-9.\]+)" $view_gaps_text -> view_gaps_uncertainty($check)] } {
    error "no $check uncertainty in $view_gaps_sdc"
  }
}
set tile_clock_pins [get_pins -quiet u_tile_*/clk]
if { [llength $tile_clock_pins] != 16 } {
  error "[llength $tile_clock_pins] tiles' clock pins found, not 16"
}
set_clock_uncertainty -setup [expr { $view_gaps_uncertainty(setup) + $tile_view_setup_gap_ps }] $tile_clock_pins
set_clock_uncertainty -hold [expr { $view_gaps_uncertainty(hold) + $tile_view_hold_gap_ps }] $tile_clock_pins
puts "The tiles' clock pins timed with [expr { $view_gaps_uncertainty(setup) + $tile_view_setup_gap_ps }] ps of setup and [expr { $view_gaps_uncertainty(hold) + $tile_view_hold_gap_ps }] ps of hold uncertainty"
