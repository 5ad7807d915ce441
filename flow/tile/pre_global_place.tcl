# Tile step before global placement: bus inputs' pin nets kept out of repairs
#
# Sourced by flow/scripts/place.tcl after the ports are buffered, with the
# tile's database loaded. Marks as dont-touch each net from a bus input pin
# (bus_valid, bus_sof, bus_eof, bus_cfg, bus_data) to its port buffer, so
# that no later repair puts a cell between the pin and that buffer. The
# tree stage's hold repair put its delay there (an HB4xp67 right at the
# pin), where the top's slow edge at the pin (140.6 ps at SS from
# repeaters shared by four tiles) made it take 321.7 ps at SS in flat
# timing, against the tile's view, which times the pin with a fast edge
# (flat timing of top-route-3). Behind the port buffer the delay cell sees
# a sharp edge. Writes nothing; the marks stay in the database.

set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" || ![string match bus_* [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    error "bus input [$bterm getName] has no net"
  }
  $net setDoNotTouch 1
  incr kept
}
if { $kept == 0 } {
  error "the tile has no bus inputs to keep out of repairs"
}
puts "Kept $kept bus input nets, from the pins to their port buffers, out of repairs"
