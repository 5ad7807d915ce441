# Simulation models of the kit's cells
#
# Reads the kit's typical Liberty of every flavour and writes a Verilog
# module for each cell with its function, flops and latches included, to
# POWER_CELLS (the power simulation's cells.v). Liberty gives the clock
# gates only as a state table, which Yosys leaves out, so every other clock
# gate of the kit is written as a wrapper of the project's own model of
# ICGx1_ASAP7_75t_R. Run in yosys -c.

yosys -import

if { ![info exists ::env(POWER_CELLS)] || ![info exists ::env(FLOW_HOME)] } {
  puts "FAIL  inputs: POWER_CELLS and FLOW_HOME must be set"
  exit 1
}
set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the same files as the timing scripts; cells without a function
# (taps, fill, the clock gates) would otherwise stop the read
set gates {}
foreach vt {RVT LVT SLVT} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set name asap7sc7p5t_${part}_${vt}_TT_nldm_$date.lib
    set file [lindex [glob -nocomplain $folder/$name $folder/$name.gz] 0]
    if { $file == "" } {
      puts "FAIL  liberty: $name is not in $folder"
      exit 1
    }
    read_liberty -ignore_miss_func $file
    if { $part == "SEQ" } {
      set text [exec gzip -dcf $file]
      lappend gates {*}[lmap {match cell} [regexp -all -inline {cell\s*\((ICG\w+)\)} $text] { set cell }]
    }
  }
}

# Write every cell that Liberty describes
write_verilog -noattr $::env(POWER_CELLS)

# Add the other clock gates
set gates [lsearch -all -inline -not -exact $gates ICGx1_ASAP7_75t_R]
if { [llength $gates] == 0 } {
  puts "FAIL  liberty: no clock gate found in the SEQ files"
  exit 1
}
set file [open $::env(POWER_CELLS) a]
foreach gate $gates {
  puts $file "module ${gate}(GCLK, ENA, SE, CLK);"
  puts $file "  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;"
  puts $file "  ICGx1_ASAP7_75t_R model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
  puts $file "endmodule"
}
close $file
puts "power_cells: wrote $::env(POWER_CELLS) with [llength $gates] clock gates as wrappers"
