# Hand-off views that the flow does not write
#
# Reads the final database of a level (HANDOFF_DB) with the level's flow
# settings and, for a timing view or constraints, its extracted parasitics
# (HANDOFF_SPEF) and the SDC that SDC_FILE names. Writes one view into
# HANDOFF_OUT, chosen by HANDOFF_VIEW. With lef, writes the abstract
# LEVEL.lef as flow/scripts/views.tcl writes the tile's. With lib, reads
# the Liberty of one corner (VIEW_CORNER) and writes the timing view
# LEVEL_corner.lib as views.tcl does: one corner in the session, since a
# session with several corners gives every view the slow corner's clock to
# output, and no driving cell on the clock port, since write_timing_model
# would add that cell's delay to every arc and hide hold at the level
# above. With sdc, reads every corner and the SDC of one mode
# (HANDOFF_MODE), and writes it as the timer holds it, LEVEL.MODE.sdc: one
# file without source, procedures or variables, whose port budgets name
# the register that the budget helper chose on this layout, the one
# nearest the mean clock arrival at every corner.

source $::env(FLOW_SCRIPTS)/common.tcl

set view $::env(HANDOFF_VIEW)
set target $::env(HANDOFF_OUT)
puts "handoff_views $design $view: $::env(HANDOFF_DB)"

# Open the final database with its parasitics and constraints, as
# load_checkpoint does for a level whose tree is built
proc load_final { } {
  read_libraries
  read_db $::env(HANDOFF_DB)
  set_parasitic_models
  read_constraints $::env(HANDOFF_SPEF)
}

switch -- $view {
  lef {
    read_db $::env(HANDOFF_DB)
    write_abstract_lef -bloat_occupied_layers $target/$design.lef
    puts "Wrote $target/$design.lef"
  }
  lib {
    set corner $::env(VIEW_CORNER)
    set kit_corners [list $corner]
    set ::clock_tree_built 1
    set ::clock_port_driven 0

    # Drop the clock port from every set_driving_cell while the SDC is
    # read. The top's SDC drives all inputs, the clock port too, and has no
    # switch for it as the tile's has.
    rename ::sta::set_drive_cell_cmd ::sta::handoff_drive_cell_cmd
    proc ::sta::set_drive_cell_cmd { library cell port args } {
      if { [sta::get_full_name $port] ne $::clock_port } {
        handoff_drive_cell_cmd $library $cell $port {*}$args
      }
    }
    load_final
    rename ::sta::set_drive_cell_cmd ""
    rename ::sta::handoff_drive_cell_cmd ::sta::set_drive_cell_cmd

    set name ${design}_[string tolower $corner]
    write_timing_model -scene $corner -library_name $name -cell_name $design $target/$name.lib
    puts "Wrote $target/$name.lib"
  }
  sdc {
    set mode $::env(HANDOFF_MODE)
    set ::clock_tree_built 1
    load_final

    # Keep the file free of the session's date, so that a rebuild repeats
    # it; three decimals of a ps print 941 ps as 941.000, not 940.9999
    set file $target/$design.$mode.sdc
    write_sdc -no_timestamp -digits 3 $file.body

    # Name the units first: write_sdc writes the times and loads in the
    # session's units, ps and fF from the project's SDC, and states none
    set stream [open $file w]
    puts $stream "set_units -time ps -capacitance fF"
    puts -nonewline $stream [read [set body [open $file.body]]]
    close $body
    close $stream
    file delete $file.body
    puts "Wrote $file"
  }
  default {
    puts "handoff_views: HANDOFF_VIEW is lef, lib or sdc, not $view"
    exit 1
  }
}
