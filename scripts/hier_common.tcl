# Flat design of the top and its tiles
#
# Sourced by the flat scripts, in sta or openroad. Its procedures read the
# kit's Liberty of one corner with the map SRAM's typical view, both
# levels' netlists (HIER_TILE_OUT/layout/final.v, HIER_TOP_OUT/layout/final.v)
# linked flat, their parasitics of that corner (parasitics/CORNER.spef, the
# tile's once for each copy) and the top's SDC of one mode. They write
# unpacked run-time copies of the kit's Liberty into a folder that the
# caller names. A procedure that can't do its work prints a FAIL line and
# ends the session with exit 1.

# Stop the session on an input that can't be read
proc hier_stop { what text } {
  puts "FAIL  $what: $text"
  exit 1
}

# Environment of every flat script
proc hier_inputs { names } {
  foreach name [concat {HIER_TILE_OUT HIER_TOP_OUT HIER_REPORT FLOW_HOME} $names] {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      hier_stop inputs "$name must be set"
    }
  }
  file mkdir $::env(HIER_REPORT)
}

# Where the levels' files come from: a sign-off run, or unrouted databases
# with estimated parasitics (hier_estimate.tcl leaves estimate.txt there).
# Returns final, estimate (clock trees built) or ideal (a tree is missing).
proc hier_source { } {
  set source final
  foreach out [list $::env(HIER_TILE_OUT) $::env(HIER_TOP_OUT)] {
    if { ![file exists $out/estimate.txt] } {
      continue
    }
    set marker [open $out/estimate.txt]
    set text [string trim [read $marker]]
    close $marker
    puts "ESTIMATE  $out: $text"
    if { [string match "*clock tree not built*" $text] } {
      set source ideal
    } elseif { [string match "*clock tree built*" $text] } {
      set source [expr { $source == "ideal" ? "ideal" : "estimate" }]
    } else {
      hier_stop inputs "$out/estimate.txt does not say whether the clock tree is built"
    }
  }
  if { $source == "ideal" } {
    puts "ESTIMATE  clocks are ideal, since a level has no clock tree"
  }
  return $source
}

# Kit Liberty of one corner, unpacked into FOLDER, then the SRAM's typical view
#
# OpenSTA passes no rising edge through an ASAP7 clock gate whose ENA or SE
# is held at 1, because the gate's falling-only arc carries a condition that
# then disables its other arc. The flop files' copies drop that condition,
# so that the registers behind gates held open in shift stay timed.
proc hier_read_liberty { corner folder } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  file mkdir $folder
  sta::suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date.lib
      set packed [lindex [glob -nocomplain $platform/lib/NLDM/$name $platform/lib/NLDM/$name.gz] 0]
      if { $packed == "" } {
        hier_stop liberty "$name is not in $platform/lib/NLDM"
      }
      if { [file extension $packed] == ".gz" } {
        set text [exec gzip -dc $packed]
      } else {
        set file [open $packed]
        set text [read $file]
        close $file
      }
      if { $part == "SEQ" } {
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if { $count == 0 } {
          hier_stop liberty "$name has no conditioned clock gate arc to mend"
        }
      }

      # Write beside, then rename, since sessions of other modes share the folder
      set file [open $folder/$name.[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $folder/$name.[pid] $folder/$name
      read_liberty $folder/$name
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
}

# Both netlists, linked flat under proj_top; returns the tile instances
proc hier_read_netlists { } {
  foreach out [list $::env(HIER_TILE_OUT) $::env(HIER_TOP_OUT)] {
    if { ![file exists $out/layout/final.v] } {
      hier_stop netlist "$out/layout/final.v does not exist"
    }
    read_verilog $out/layout/final.v
  }
  if { [catch { link_design -no_black_boxes proj_top } message] } {
    hier_stop netlist "proj_top does not link: $message"
  }
  set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == proj_tile" *] { get_full_name $cell }]]
  if { [llength $tiles] != 16 } {
    hier_stop netlist "[llength $tiles] instances of proj_tile in proj_top, not 16"
  }
  foreach tile $tiles {
    if { [llength [get_cells -quiet $tile/*]] == 0 } {
      hier_stop netlist "$tile has no cells: the tile's netlist did not link into it"
    }
  }
  puts "linked proj_top with [llength $tiles] tiles: [llength [sta::network_leaf_instances]] leaf cells"
  return $tiles
}

# One SPEF, read with the divider that its header names (a flat layout
# whose names hold slashes is written with another divider)
proc hier_read_spef { file args } {
  if { ![file exists $file] } {
    hier_stop parasitics "$file does not exist"
  }
  set header [open $file]
  set divider ""
  while { [gets $header line] >= 0 && $divider == "" } {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if { [string match "\*D_NET*" $line] } {
      break
    }
  }
  close $header
  if { $divider == "" } {
    hier_stop parasitics "$file has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Parasitics of one corner: the top's once, the tile's once for each copy
proc hier_read_parasitics { corner tiles } {
  hier_read_spef $::env(HIER_TOP_OUT)/parasitics/$corner.spef
  foreach tile $tiles {
    hier_read_spef $::env(HIER_TILE_OUT)/parasitics/$corner.spef -path $tile
  }

  # Every net with a load must be annotated; an input port that drives
  # nothing has no wire and is left out
  set text [with_output_to_variable report { report_parasitic_annotation -report_unannotated }]
  set missing {}
  set partial -1
  set driver ""
  set loads 0
  foreach line [concat [split $report \n] [list "  end"]] {
    if { [regexp {^Found (\d+) unannotated drivers\.$} $line] || $line == "" } {
      continue
    }
    if { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial] } {
      continue
    }
    if { [regexp {^ (\S+)$} $line -> name] || $line == "  end" } {
      if { $driver != "" && $loads > 0 } {
        lappend missing $driver
      }
      set driver [expr { $line == "  end" ? "" : $name }]
      set loads 0
    } elseif { [regexp {^  \S+$} $line] } {
      incr loads
    } else {
      hier_stop parasitics "report_parasitic_annotation line not understood: '$line'"
    }
  }
  if { $partial < 0 } {
    hier_stop parasitics "report_parasitic_annotation gave no count of partially annotated drivers"
  }
  if { [llength $missing] > 0 || $partial > 0 } {
    hier_stop parasitics "[llength $missing] loaded nets without parasitics and $partial partly annotated at $corner: [join [lrange $missing 0 4] {, }]"
  }
  puts "parasitics $corner: top once, tile $corner.spef on [llength $tiles] instances, every loaded net annotated"
}

# Constraints of one mode, read from the repository's root as sign-off reads
# them. With built trees the clocks propagate. With budgets 1 the port
# budgets count from the built tree's mean arrival, as in sign-off; with 0
# they count from the ideal clock, which saves minutes of tracing every
# register's clock for scripts that time no port.
proc hier_read_sdc { mode source { budgets 1 } } {
  set sdc constraints/proj_top.$mode.sdc
  if { ![file exists $sdc] } {
    hier_stop constraints "$sdc does not exist"
  }
  set ::clock_tree_built [expr { $source != "ideal" && $budgets }]
  if { [catch { uplevel #0 [list source $sdc] } message] } {
    hier_stop constraints "$sdc: $message"
  }
  if { $source != "ideal" } {
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
