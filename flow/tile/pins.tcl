# Region tile pins
#
# The tile is placed R0 in the top row and MX in the bottom row, so its south
# edge always faces the spine and its north edge the die's outer edge
# (Specification, section Floorplan). Every pin is on M5. Bus slots keep their
# lane order from west to east, so that the spine's bus wires drop straight
# onto them, and the control pins sit around the clock pin at mid-edge.

set core [[ord::get_db_block] getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set middle [expr { ($west + $east) / 2 }]

# Clock at the middle of the spine edge
place_edge_pins [list $clock_port] south $pin_layer [expr { $middle - 0.5 }] [expr { $middle + 0.5 }]

# Bus: slots 0 and 1 west of the clock, 2 and 3 east of it
set data [port_bits bus_data]
set half [expr { [llength $data] / 2 }]
set control [concat [port_bits bus_valid] bus_sof bus_eof bus_cfg \
  [port_bits tile_id] rst_n $scan_enable_port]
set control_west [lrange $control 0 [expr { [llength $control] / 2 - 1 }]]
set control_east [lrange $control [llength $control_west] end]
place_edge_pins [concat [lrange $data 0 [expr { $half - 1 }]] $control_west] \
  south $pin_layer $west [expr { $middle - 0.5 }]
place_edge_pins [concat $control_east [lrange $data $half end]] \
  south $pin_layer [expr { $middle + 0.5 }] $east

# Link at the middle of the outer edge, scan ports at its ends
set link [concat lnk_valid lnk_sof lnk_eof [port_bits lnk_data]]
set quarter [expr { ($east - $west) / 4 }]
place_edge_pins [port_bits $scan_in_port] north $pin_layer $west [expr { $west + $quarter }]
place_edge_pins $link north $pin_layer [expr { $west + $quarter }] [expr { $east - $quarter }]
place_edge_pins [port_bits $scan_out_port] north $pin_layer [expr { $east - $quarter }] $east
