# Tile step before global placement: bus inputs' pin nets kept out of repairs
#
# Sourced by flow/scripts/place.tcl after the ports are buffered, with the
# tile's database loaded. Marks as dont-touch each net from a bus input pin
# (bus_valid, bus_sof, bus_eof, bus_cfg, bus_data) to its port buffer, so
# that no later repair puts a cell between the pin and that buffer. The
# SDC drives each input with a BUFx2, whose edge at the pin is 11 to 14 ps
# at SS, but the top drives the bus from repeaters shared by four tiles,
# 140.6 ps at SS in flat timing of top-route-3. The tree stage's hold repair
# had put its delay cell right at the pin (an HB4xp67 on bus_valid[2] in
# tile-route-4), and with the top's slow edge that cell took 321.7 ps at SS
# in flat timing, against the view's fast edge. Behind the port buffer the
# delay cell sees a sharp edge whichever edge the pin gets. Writes nothing;
# the marks stay in the database.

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
