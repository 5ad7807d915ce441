# Final database
#
# Reads 5_route.odb, or the checkpoint that FINAL_INPUT names where a level
# runs an ECO stage after routing, and the kit's views of every corner.
# Fills every free
# site, connects every supply pin, checks placement and the supply nets, and
# writes 6_final.odb, 6_final.def and 6_final.v (without fill and taps)
# before extraction, which drops the router's patches. Extracts parasitics
# with the platform's rules into 6_final.spef; the kit has one set of rules,
# so one file serves every corner. Then reads the SDC with the tree built and
# reports timing on the extracted wires (setup at SS, hold at every corner),
# the clock's insertion delay and skew, utilisation and Vt mix
# (reports/final_*.txt). Writes the run-time KLayout technology file
# klayout.lyt beside the DEF, whose LEF paths count from the DEF's folder,
# and a picture of the routed tile, reports/final.png.

source $::env(FLOW_SCRIPTS)/common.tcl
read_libraries
if { [info exists ::env(FINAL_INPUT)] } {
  load_layout $::env(FINAL_INPUT)
} else {
  load_layout 5_route.odb
}

# Fill, then join every cell to the supply nets
filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Cells that carry no logic stay out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
      lappend physical_only [$master getName]
    }
  }
}

write_checkpoint 6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $physical_only $out/6_final.v

# Extract, then time every corner on the same parasitics
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $out/6_final.spef
set ::clock_tree_built 1
read_constraints $out/6_final.spef
report_clock_stage final
report_stage final

# Run-time technology file for KLayout
set lyt [open $kit_platform/KLayout/asap7.lyt]
set technology [read $lyt]
close $lyt
set lef_files ""
foreach lef [list $kit_tech_lef {*}[kit_cell_lefs $place_flavours]] {
  append lef_files "<lef-files>[exec realpath --relative-to=$out $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_files technology
set lyt [open $out/klayout.lyt w]
puts -nonewline $lyt $technology
close $lyt

# Draw the routed tile without fill and supply nets
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/*" false] \
  $out/reports/final.png
