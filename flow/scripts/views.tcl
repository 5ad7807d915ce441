# Hand-off views
#
# Reads 6_final.odb. Without VIEW_CORNER, writes the abstract LEF,
# LEVEL.lef: the outline, the signal pins on M5 as placed, the supply pins
# on the M5 straps, and every routing layer that the level uses as blocked.
# With VIEW_CORNER (SS, TT or FF), reads that corner's Liberty alone, the
# SDC with the tree built and without any driving cell, and 6_final.spef,
# and writes the timing view LEVEL_corner.lib, whose data inputs carry the
# edge limit view_input_limit_ps. A session with several corners loaded
# gives every view the slow corner's clock to output, and a driving cell
# on a port adds its delay to every arc of that port, which would hide
# hold at the top.
#
# Data inputs. The view's checks are single values, timed at one input
# edge, while the level's first cell beside the pin takes longer under a
# slower edge. In top-route-4, the top's repeaters gave the tiles' bus
# pins edges up to 307.5 ps at SS: the tile's port buffer then took 85.9
# ps, and flat timing read the bus into the tiles 74 ps worse than the
# view (-64.1 ps against +9.9 ps on u_tile_15/bus_data[81]). The SDC's
# BUFx2 driving cell put its own delay into each input's checks as well,
# and the view's hold at u_tile_1/bus_data[161] read 7.8 ps better than
# flat timing at FF. So each data input is given an edge without a
# driver: at SS the limit itself, so that setup, which binds at SS, is
# timed at the slowest edge allowed, and at TT and FF none, so that hold,
# which binds at FF, is timed at the fastest. The limit is written into
# each data input of the view as max_transition, which the top's repairs
# and sign-off's electrical check then hold it to.
#
# Clock input. A slower edge at the clock pin delays the level's own tree,
# which makes hold at its inputs harder. Timed with an ideal edge, the
# view's hold at u_tile_1/bus_data[161] still read 5.2 ps better at FF
# than flat timing of top-route-4, where the root gate gave that pin a
# 15.4 ps edge (30.9 ps at SS). The TT and FF views are timed at an edge
# a little above the root gate's and carry it as the clock pin's limit;
# the SS view keeps the ideal edge, the earlier capture, for setup.

source $::env(FLOW_SCRIPTS)/common.tcl

# Edge limit at the view's data inputs (ps), and the edge that each
# corner's view is timed at
set view_input_limit_ps 60
set view_input_slew_ps [dict create SS $view_input_limit_ps TT 0 FF 0]
# Edge at the clock pin (ps) by corner, and its limit where above 0
set view_clock_slew_ps [dict create SS 0 TT 25 FF 20]

if { ![info exists ::env(VIEW_CORNER)] } {
  load_layout 6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "Wrote $out/$design.lef"
} else {
  # One corner in the session
  set corner $::env(VIEW_CORNER)
  set kit_corners [list $corner]
  set ::clock_tree_built 1
  set ::clock_port_driven 0

  # The SDC's driving cells become an edge alone on the data inputs; the
  # clock port keeps an ideal edge
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell { args } {
    global clock_port view_input_slew_ps corner
    set ports [lmap port [get_ports [lindex $args end]] {
      expr { [get_full_name $port] == $clock_port ? [continue] : $port }
    }]
    if { [llength $ports] > 0 } {
      set_input_transition [dict get $view_input_slew_ps $corner] $ports
    }
  }
  load_checkpoint 6_final.odb $out/6_final.spef
  set clock_slew [dict get $view_clock_slew_ps $corner]
  if { $clock_slew > 0 } {
    set_input_transition $clock_slew [get_ports $clock_port]
  }

  set name ${design}_[string tolower $corner]
  set lib $out/$name.lib
  write_timing_model -scene $corner -library_name $name -cell_name $design $lib

  # The edge limit on each input pin but the clock's
  set file [open $lib]
  set text [read $file]
  close $file
  set limited 0
  set edited ""
  set rest $text
  while { [regexp -indices {pin\("([^"]+)"\) \{\n(\s+)direction : input;\n} $rest match name_range indent_range] } {
    lassign $match start end
    set pin [string range $rest {*}$name_range]
    append edited [string range $rest 0 $end]
    set indent [string range $rest {*}$indent_range]
    if { $pin != $clock_port } {
      append edited "${indent}max_transition : [format %.1f $view_input_limit_ps];\n"
      incr limited
    } elseif { $clock_slew > 0 } {
      append edited "${indent}max_transition : [format %.1f $clock_slew];\n"
    }
    set rest [string range $rest [expr { $end + 1 }] end]
  }
  append edited $rest
  if { $limited == 0 } {
    error "no input pin found in $lib to take the edge limit"
  }
  set file [open $lib w]
  puts -nonewline $file $edited
  close $file
  puts "Wrote $lib: inputs timed at a [dict get $view_input_slew_ps $corner] ps edge, $limited inputs limited to $view_input_limit_ps ps, the clock at a $clock_slew ps edge"
}
