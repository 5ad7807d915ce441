# Margins at the tiles' clock pins for the top's ECO rounds and Vt step
#
# Reads the top's SDC (constraints/proj_top.sdc) for its clock uncertainty.
# Sets, on each tile's clock pin, that uncertainty plus the gap by which
# flat timing reads the paths into a tile worse than the tile's view, so
# that the repairs and the Vt step keep that much more slack there; and on
# the clock pins of the registers that the track inputs reach, the setup
# uncertainty plus the gap between the two references of the port
# budgets (below), measured on the database at SS. Writes nothing. Sourced by flow/top/eco.tcl after the SDC, and read as part of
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

# The track inputs. Flat timing counts the port budgets from the mean clock
# arrival at every register of the block, the tiles' flops among them;
# sign-off of the top, which reads the tiles as views, counts from the
# mean of the top's own registers (Specification, section Clock plan). On
# top-route-10 the first stood 39.4 ps after the second at SS, and flat
# timing read the track inputs at -22.1 ps where sign-off read +16.8 ps.
# The registers that capture the track inputs are timed here with that
# gap on top of the SDC's setup uncertainty, so that the repairs and the
# Vt step leave the track inputs enough setup for either reference; where
# the flat reference stands before the top's, the gap goes on the hold
# uncertainty instead, since flat timing then reads their hold short. The
# tiles' flops are taken at the tile pin's arrival plus the tile's own
# insertion delay, the view's with the flat design's gap, and
# tile_register_count of them a tile (flow/top/settings.tcl).
# The clock measures of flow/top/clock_balance.tcl, read into a namespace
# of their own: read into the global one, its procedure arrival replaced
# the Vt step's own of that name (flow/scripts/vt_recover.tcl), which then
# stopped on top-route-11's database
namespace eval ::view_gaps [list source [file join [file dirname [info script]] clock_balance.tcl]]
set view_gaps_top_arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  if { [get_property $pin arrival_max_rise] != "" } {
    lappend view_gaps_top_arrivals [::view_gaps::clock_arrival $pin SS]
  }
}
set view_gaps_insertion [expr { [::view_gaps::tile_insertion SS] + [dict get $::tile_insertion_gap_ps SS] }]
set view_gaps_tile_flops [::view_gaps::mean [lmap pin $tile_clock_pins { expr { [::view_gaps::clock_arrival $pin SS] + $view_gaps_insertion } }]]
set view_gaps_tile_count [expr { [llength $tile_clock_pins] * $::tile_register_count }]
set view_gaps_top_mean [::view_gaps::mean $view_gaps_top_arrivals]
set track_reference_gap_ps [expr { $view_gaps_tile_count * ($view_gaps_tile_flops - $view_gaps_top_mean)
                                   / double($view_gaps_tile_count + [llength $view_gaps_top_arrivals]) }]
set track_capture_pins [get_pins -of_objects [get_fanout -from [get_ports {trk*}] -flat -endpoints_only -only_cells] \
                          -filter "is_clock == 1"]
if { [llength $track_capture_pins] == 0 } {
  error "no registers found behind the track inputs"
}
set track_setup_ps [expr { $view_gaps_uncertainty(setup) + max(0.0, $track_reference_gap_ps) }]
set track_hold_ps [expr { $view_gaps_uncertainty(hold) + max(0.0, -$track_reference_gap_ps) }]
set_clock_uncertainty -setup $track_setup_ps $track_capture_pins
set_clock_uncertainty -hold $track_hold_ps $track_capture_pins
puts [format "The %d registers behind the track inputs timed with %.1f ps of setup and %.1f ps of hold uncertainty: the tiles' flops %.1f ps and the top's %d registers %.1f ps at SS, the flat reference %.1f ps after the top's" \
  [llength $track_capture_pins] $track_setup_ps $track_hold_ps $view_gaps_tile_flops \
  [llength $view_gaps_top_arrivals] $view_gaps_top_mean $track_reference_gap_ps]
