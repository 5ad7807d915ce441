# Netlist for the scan shift simulation
#
# Reads the database FLUSH_DB and writes its netlist to FLUSH_NETLIST for
# scripts/scan_flush.py. Physical cells (taps, fill) are written too, with no
# connections. Exits 1 if a bit of scan_in, scan_out, scan_en or clk is cut
# from its net in the database: the netlist names each net, and a cut port's
# net of the same name would join the port again in the netlist.

if { ![info exists ::env(FLUSH_DB)] || ![info exists ::env(FLUSH_NETLIST)] } {
  puts "scan_flush: FLUSH_DB and FLUSH_NETLIST must be set"
  exit 1
}
if { ![file exists $::env(FLUSH_DB)] } {
  puts "scan_flush: $::env(FLUSH_DB) does not exist"
  exit 1
}
read_db $::env(FLUSH_DB)
set cut {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(scan_in|scan_out|scan_en|clk)(\[[0-9]+\])?$} $name] && [$bterm getNet] == "NULL" } {
    lappend cut $name
  }
}
if { $cut != {} } {
  puts "scan_flush: ports cut from their nets in $::env(FLUSH_DB): [join $cut {, }]"
  exit 1
}
write_verilog $::env(FLUSH_NETLIST)
puts "scan_flush: wrote $::env(FLUSH_NETLIST) from $::env(FLUSH_DB)"
