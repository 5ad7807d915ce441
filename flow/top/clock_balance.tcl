# Top clock balance: procedures shared by the clock-tree and global-route stages
#
# Reads nothing itself. Sourced by flow/top/cts.tcl, which builds the tree
# and balances it on placement estimates, and by flow/top/grt.tcl, which
# balances it again on global routes. Finds the tree's parts in the
# database by the names that cts.tcl gives them, measures clock arrivals at
# every corner (the lane input registers, the bus-stage registers that
# launch into the tiles, and each tile's flops: the clock at the tile pin
# plus the tile's own insertion delay from its view), and pads the register
# tree and the root gates' tree with chains of delay buffers. Writes the
# balance report that each stage names.

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# The clock port's buffer and the net that it drives
proc find_port_buffer { } {
  global block clock_port kit_buffer_pattern port_buffer root_net
  set port_net [[$block findBTerm $clock_port] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set root_net [output_net $port_buffer]
  if { [llength [$port_net getITerms]] != 1 || ![regexp $kit_buffer_pattern [[$port_buffer getMaster] getName]] } {
    error "the clock port has no port buffer"
  }
}

# The tiles, in the database's order
proc find_tiles { } {
  global block tile_master tiles
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $tile_master } {
      lappend tiles $inst
    }
  }
}

# The top's port registers, which the lane input registers' branch clocks:
# each flop that a track port, a scan input or the reset reaches through
# its port buffer, and each flop that drives an output port through
# buffers alone (the error flags and the ends of the top's own scan
# chains). On the register tree, the error flags' registers arrived 55 to
# 60 ps from the port registers' mean at TT and FF (top-signoff-1p), the
# head of a top chain 48.7 ps before it at SS (top-signoff-2), and the
# reset synchroniser's first flop 64.0 ps after it at FF (scratch run of
# the top on the lane branch's own tree), against the 47 ps that sign-off
# allows.
proc find_lane_registers { } {
  global block lane_registers kit_buffer_pattern
  set lane_registers {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getNet] == "NULL" } {
      continue
    }
    if { [regexp {^(trk[0-9]+_|scan_in|rst_n$)} [$bterm getName]] } {
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        if { [[$inst getMaster] isSequential] } {
          lappend lane_registers [$inst getName]
          continue
        }
        if { ![regexp $kit_buffer_pattern [[$inst getMaster] getName]] } {
          continue
        }
        foreach load [[output_net $inst] getITerms] {
          set flop [$load getInst]
          if { [$load isInputSignal] && [[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock] } {
            lappend lane_registers [$flop getName]
          }
        }
      }
    } elseif { [$bterm getIoType] == "OUTPUT" } {
      lappend lane_registers {*}[registers_behind [$bterm getNet]]
    }
  }
  set lane_registers [lsort -unique $lane_registers]
}

# Lane input registers once the tree is built: the flops below the lane
# input registers' buffer. Hold buffers that the tree stage's repair puts
# between a port buffer and its register hide them from the ports.
proc find_lane_registers_on_tree { } {
  global lane_buffer lane_registers
  set lane_registers [lsort -unique [flops_below [output_net $lane_buffer]]]
  if { [llength $lane_registers] == 0 } {
    error "no flops below [$lane_buffer getName]"
  }
}

proc flops_below { net } {
  global kit_buffer
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [$master isSequential] } {
      lappend found [$inst getName]
    } elseif { [is_tree_cell $inst] } {
      set output [output_net $inst]
      if { $output != "NULL" } {
        lappend found {*}[flops_below $output]
      }
    }
  }
  return $found
}

# Registers that drive a net through buffers and inverters alone
proc registers_behind { net } {
  set driver [driver_of $net]
  if { $driver == "NULL" || [[$driver getMaster] isBlock] } {
    return {}
  }
  if { [[$driver getMaster] isSequential] } {
    return [list [$driver getName]]
  }
  if { ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
    return {}
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [registers_behind [$iterm getNet]]
    }
  }
  return {}
}

# Whether a clock gate takes its clock from the net
proc has_gate_load { net } {
  return [expr { [llength [gates_below $net]] > 0 }]
}

# Clock gates that a net clocks directly or through chains of delay
# buffers that serve one gate alone, which the ECO puts at the root gates
proc gates_below { net } {
  global kit_icg
  set gates {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if { [$inst findITerm [lindex $kit_icg 3]] != "NULL" } {
      lappend gates $inst
    } elseif { [string match clock_delay* [$inst getName]] && [llength [input_loads [output_net $inst]]] == 1 } {
      lappend gates {*}[gates_below [output_net $inst]]
    }
  }
  return $gates
}

# Column registers, on a buffer of their own per column that cts.tcl
# names column_clock_buffer_N, and the tiles that the column's tap of the
# root gates' tree clocks through its root gates: column_info holds
# {buffer registers tiles} for each column, column_register each name
proc find_column_registers { } {
  global block column_info column_register kit_buffer kit_icg clock_port
  set column_info {}
  array unset column_register
  foreach inst [$block getInsts] {
    if { ![string match column_clock_buffer_* [$inst getName]] } {
      continue
    }
    set registers [lsort -unique [flops_below [output_net $inst]]]
    # Up the chain of delay buffers to the column's tap, the net that also
    # clocks the column's root gates; the ECO's column pads stand above it
    set net [[$inst findITerm [lindex $kit_buffer 1]] getNet]
    while { ![has_gate_load $net] && [string match clock_delay* [[driver_of $net] getName]] } {
      set net [[[driver_of $net] findITerm [lindex $kit_buffer 1]] getNet]
    }
    set column_tiles {}
    foreach gate [gates_below $net] {
      foreach tile_pin [[[$gate findITerm [lindex $kit_icg 3]] getNet] getITerms] {
        if { [[[$tile_pin getInst] getMaster] isBlock] } {
          lappend column_tiles [$tile_pin getInst]
        }
      }
    }
    if { [llength $registers] == 0 || [llength $column_tiles] == 0 } {
      error "[$inst getName] clocks no registers or shares its tap with no root gate"
    }
    foreach name $registers {
      set column_register($name) 1
    }
    lappend column_info [list $inst $registers $column_tiles]
  }
  if { [llength $column_info] == 0 } {
    error "the database has no column_clock_buffer cells, so its clock tree is not the top's"
  }
}

# Bring each column's registers to its tiles' flops, to the nearest whole
# buffer at every corner, by one chain for the column: a column whose
# registers stand in two clusters has a column_clock_buffer for each, and
# the chain ahead of both buffers' clock inputs serves the two. A chain
# for each buffer, as up to top-route-8, cost 107 BUFx4 on twelve buffers
# (241 uW at TT with the default activity, scratch probe of top-route-8),
# nine on each, since the chains match the tiles' own insertion of about
# 300 ps at SS. The need is the mean of the clusters'. Where the registers
# are late, inner cells of the chain come out when remove is 1: on global
# routes that edit broke the estimator's incremental state, and the
# repair after it stopped with EST-0104 (scratch run of the global-route
# stage), so there the chains only grow. Returns the buffers added or
# taken out.
proc align_columns { update { remove 1 } } {
  global column_info kit_corners kit_buffer tile_insertion_ps clock_port
  set inserted 0
  foreach pass {1 2} {
    # The column's clusters by the net at their buffers' clock inputs
    set groups [dict create]
    foreach column $column_info {
      set buffer [lindex $column 0]
      dict lappend groups [[[$buffer findITerm [lindex $kit_buffer 1]] getNet] getName] $column
    }
    set count 0
    dict for { net_name columns } $groups {
      set column_tiles [lindex $columns 0 2]
      set registers [concat {*}[lmap column $columns { lindex $column 1 }]]
      set need [dict create]
      foreach corner $kit_corners {
        set tile_mean [mean [lmap tile $column_tiles {
          expr { [clock_arrival [get_pins [$tile getName]/$clock_port] $corner] + $tile_insertion_ps($corner) }
        }]]
        set register_mean [mean [lmap name $registers { clock_arrival [get_pins $name/CLK] $corner }]]
        dict set need $corner [expr { $tile_mean - $register_mean }]
      }
      set stages [whole_buffers $need]
      if { $stages < 0 && !$remove } {
        set stages 0
      }
      set buffer_pins [lmap column $columns { [lindex $column 0] findITerm [lindex $kit_buffer 1] }]
      if { $stages > 0 } {
        pad $buffer_pins $stages $::cts_track_cell
        incr count $stages
      } elseif { $stages < 0 } {
        # Registers late: inner cells of the column's chain come out. The
        # chain's last cell drives a column's two cluster buffers over the
        # wire between them, and nine stages took 342 ps at SS there
        # against 285 ps needed (scratch run of the tree stage).
        set end [driver_of [[lindex $buffer_pins 0] getNet]]
        set inner {}
        if { $end != "NULL" && [string match clock_delay* [$end getName]] } {
          set inner [chain_above [[$end findITerm [lindex $kit_buffer 1]] getNet]]
        }
        set removed 0
        foreach cell [lrange $inner 0 [expr { -$stages - 1 }]] {
          remove_chain_buffer $cell
          incr removed
        }
        set stages [expr { -$removed }]
        incr count $removed
      }
      if { $pass == 2 || $stages != 0 } {
        puts [format "%s: tiles' flops after its registers by %s; %d delay buffers" \
          [join [lmap column $columns { [lindex $column 0] getName }] ", "] \
          [join [lmap { corner value } $need { format "%.1f ps at %s" $value $corner }] ", "] $stages]
      }
    }
    if { $count == 0 } {
      break
    }
    uplevel #0 $update
    incr inserted $count
  }
  return $inserted
}

# The tree's own cells, which cts.tcl names: the root gates' tree's driver
# and the lane input registers' buffer
proc find_tree_roots { } {
  global block root_gate_buffer lane_buffer
  set root_gate_buffer [$block findInst root_gate_tree_0]
  set lane_buffer [$block findInst lane_clock_buffer]
  if { $root_gate_buffer == "NULL" || $lane_buffer == "NULL" } {
    error "the database has no root_gate_tree_0 or lane_clock_buffer, so its clock tree is not the top's"
  }
}

# Clock arrival (ps) at a corner, midway between its early and late
# arrival, as sign-off's port-budget reference and the project's clock
# report take it. get_property gives the latest arrival over all corners,
# so the arrivals of one corner are read from the pin's paths of that
# corner's scene. Up to top-route-10 the flow read the late arrival alone
# and added the tile's insertion delay from its view, which is the middle
# of its least and most: the top's registers then carried the late
# derate of their whole path and the tiles' flops only that of the path
# to the tile pin, so that the flow put the tiles' flops 8.6 ps after the
# bus-stage registers at SS where the clock report read 39.5 ps, and the
# top's own mean, sign-off's reference, 41.5 ps before the tiles' flops.
proc clock_arrival { pin corner } {
  get_property $pin arrival_max_rise
  set values {}
  foreach side {max min} {
    set iterator [[lindex [$pin vertices] 0] path_iterator rise $side]
    set value ""
    while { [$iterator has_next] } {
      set path [$iterator next]
      if { [lindex [$path tag] 1] == $corner } {
        set value [expr { 1e12 * [$path arrival] }]
      }
    }
    $iterator finish
    if { $value == "" } {
      error "no $side clock arrival at [get_full_name $pin] at $corner"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

proc lane_arrivals { { corner SS } } {
  global lane_registers
  return [lmap name $lane_registers { clock_arrival [get_pins $name/CLK] $corner }]
}

proc tile_arrivals { { corner SS } } {
  global tiles clock_port tile_insertion_ps
  return [lmap tile $tiles {
    expr { [clock_arrival [get_pins [$tile getName]/$clock_port] $corner] + $tile_insertion_ps($corner) }
  }]
}

# The tile's own insertion delay at a corner (ps), from the clock tree path
# arcs of its timing view: the middle of the least and the most, so that the
# spread of the tile's flops lies evenly about the top's registers
proc tile_insertion { corner } {
  global tile_libs
  if { ![dict exists $tile_libs $corner] } {
    error "no timing view of the tile at $corner, so its insertion delay is unknown"
  }
  set file [open [dict get $tile_libs $corner]]
  set text [read $file]
  close $file
  if { ![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit] } {
    error "no time unit in [dict get $tile_libs $corner]"
  }
  set scale [expr { $unit == "ns" ? 1000.0 : 1.0 }]
  foreach bound {min max} {
    set pattern {timing_type\s*:\s*BOUND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
    set pattern [string map [list BOUND $bound] $pattern]
    if { ![regexp $pattern $text -> value($bound)] } {
      error "no ${bound}_clock_tree_path arc in [dict get $tile_libs $corner]"
    }
  }
  return [expr { $scale * ($value(min) + $value(max)) / 2 }]
}

# The insertion delay by which the flow places the tiles' flops: the
# view's, with the flat design's gap from it (flow/top/settings.tcl)
proc read_tile_insertion { } {
  global kit_corners tile_insertion_ps tile_insertion_gap_ps
  foreach corner $kit_corners {
    set view [tile_insertion $corner]
    set tile_insertion_ps($corner) [expr { $view + [dict get $tile_insertion_gap_ps $corner] }]
    puts [format "Tile insertion delay at %s: %.1f ps, %.1f ps from its view and %.1f ps of the flat design's gap" \
      $corner $tile_insertion_ps($corner) $view [dict get $tile_insertion_gap_ps $corner]]
  }
}

# Top registers that feed the tiles' bus inputs through logic and
# repeaters: the bus-stage registers, the column reset registers and the
# root gates' enable flops among them
proc bus_stage_registers { } {
  global tiles
  set registers {}
  set seen [dict create]
  set nets {}
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL"
           && ([string match bus_* [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] == "rst_n") } {
        lappend nets [$iterm getNet]
      }
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if { $driver == "NULL" || [[$driver getMaster] isBlock] } {
      continue
    }
    if { [[$driver getMaster] isSequential] } {
      lappend registers [$driver getName]
      continue
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  # The column registers have a tap of their own, and are aligned apart
  global column_register
  return [lmap name [lsort -unique $registers] { expr { [info exists column_register($name)] ? [continue] : $name } }]
}

proc bus_arrivals { corner } {
  global bus_registers
  return [lmap name $bus_registers { clock_arrival [get_pins $name/CLK] $corner }]
}

# Padding. Every net of the register tree below the port buffer, through
# buffers and clock gates, is a node whose latest sink (register or SRAM)
# sets its arrival. A node later than its siblings sets its parent's
# arrival; each earlier node gets a chain of delay buffers ahead of its
# driver for the difference.
proc is_tree_cell { inst } {
  global kit_buffer_pattern kit_icg
  return [expr { [regexp $kit_buffer_pattern [[$inst getMaster] getName]]
                 || [$inst findITerm [lindex $kit_icg 3]] != "NULL" }]
}

# The lane input registers are padded to arrive this much (ps) ahead of the
# registers' mean, which shortens the hold delay that their inputs need at
# FF. The lanes spread over 44 ps at SS on global routes, 34 ps of it after
# their mean, so a lead of 15 ps keeps the latest 19 ps after the
# registers' mean and the earliest 24 ps before it, inside the 47 ps that
# sign-off allows.
set port_register_lead_ps 15
proc mark_port_registers { } {
  global lane_registers port_register
  array unset port_register
  foreach name $lane_registers {
    set port_register($name) 1
  }
}

proc arrival { iterm } {
  global port_register port_register_lead_ps
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if { [info exists port_register([[$iterm getInst] getName])] } {
    set value [expr { $value + $port_register_lead_ps }]
  }
  return $value
}

# Latest sink arrival below a net, and the pads needed below it, as
# {arrival {{load_pins need} ...}}; a need is relative to the net's arrival
proc plan_net { net } {
  global root_gate_buffer lane_buffer kit_icg
  set direct {}
  set children {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    # The root gates' tree and the lane input registers' branch are
    # aligned on their own: padded to the latest register, the lane
    # registers arrived 53 ps after the tiles' flops at SS (top-grt-3)
    set inst [$iterm getInst]
    if { $inst == $root_gate_buffer || $inst == $lane_buffer } {
      continue
    }
    set master [$inst getMaster]
    if { [is_tree_cell $inst] && ![$master isSequential] || [$inst findITerm [lindex $kit_icg 3]] != "NULL" } {
      set output [[$inst getFirstOutput] getNet]
      if { $output == "NULL" } {
        continue
      }
      lassign [plan_net $output] latest pads
      if { $latest > -1e9 } {
        lappend children [list [list $iterm] $latest $pads]
      }
    } elseif { [$master isSequential] || [$master isBlock] } {
      lappend direct $iterm
    }
  }
  if { [llength $direct] > 0 } {
    set latest [tcl::mathfunc::max {*}[lmap iterm $direct { arrival $iterm }]]
    if { [llength $children] > 0 } {
      lappend children [list $direct $latest {}]
    } else {
      return [list $latest {}]
    }
  }
  if { [llength $children] == 0 } {
    return [list -1e9 {}]
  }
  set latest [tcl::mathfunc::max {*}[lmap child $children { lindex $child 1 }]]
  set pads {}
  foreach child $children {
    lassign $child pins child_latest child_pads
    lappend pads [list $pins [expr { $latest - $child_latest }]]
    lappend pads {*}$child_pads
  }
  return [list $latest $pads]
}

# The nets take a name of their own: insert_buffer numbers buffer and net
# from one count, so a shared name gave 79 nets an instance's name, and
# OpenSTA's SPEF reader then dropped their resistors in the flat timing of
# an earlier clock-tree database of the top
#
# A chain that drives several pins ends in one cts_delay_buffer, with
# cts_chain_cell above it, each of which drives the next cell of the
# chain alone; a chain that drives one pin is all cts_chain_cell (or the
# cell given). A buffer inside a chain needs no drive: of the top's clock power at
# TT (default activity, top-eco-3), the 164 BUFx8 inside the chains took
# 0.668 mW, 4.1 uW each. Where a chain's end already drives the pins
# alone, the new cells go above it.
proc pad { pins count { cell "" } } {
  global cts_delay_buffer cts_chain_cell kit_buffer
  if { $count <= 0 } {
    return
  }
  if { $cell == "" } {
    set cell $cts_chain_cell
  }
  lassign [center [lindex $pins 0]] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set net [[lindex $pins 0] getNet]
  set driver [driver_of $net]
  set chain_end ""
  if { [llength $pins] == 1 && [string match clock_delay* [[[lindex $pins 0] getInst] getName]] } {
    # The pin is the input of a chain's first cell: the new cells go above
    # it, inside the chain
    set chain_end [[lindex $pins 0] getInst]
  } elseif { $driver != "NULL" && [string match clock_delay* [$driver getName]]
       && [llength [input_loads $net]] == [llength $pins] } {
    set chain_end $driver
  } elseif { [llength $pins] == 1 } {
    # One pin, of a tree cell, a clock gate or a register: a chain cell
    # drives it, and every stage is a chain cell. In the first tree built
    # with chains of BUFx2, 78 chains ended in a BUFx8 at 5.1 uW each at
    # TT, most of them on one buffer's input (scratch run of the top); on
    # top-route-8, 22 chains at a clock gate's clock pin and one at a
    # register's still ended in a BUFx8, at 4.7 uW each at TT with the
    # default activity against 2.2 uW for a BUFx4 (scratch probe)
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -load_pins [get_pins [pin_name [lindex $pins 0]]] \
      -location $location -buffer_name clock_delay -net_name clock_delay_net
    set chain_end [driver_of [[lindex $pins 0] getNet]]
    incr count -1
  } else {
    insert_buffer -buffer_cell $cts_delay_buffer -net [get_nets [$net getName]] \
      -load_pins [lmap iterm $pins { get_pins [pin_name $iterm] }] \
      -location $location -buffer_name clock_delay -net_name clock_delay_net
    set chain_end [driver_of [[lindex $pins 0] getNet]]
    incr count -1
  }
  set end_input [$chain_end findITerm [lindex $kit_buffer 1]]
  for { set stage 0 } { $stage < $count } { incr stage } {
    insert_buffer -buffer_cell $cell -net [get_nets [[$end_input getNet] getName]] \
      -load_pins [get_pins [pin_name $end_input]] \
      -location $location -buffer_name clock_delay -net_name clock_delay_net
  }
}

proc input_loads { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

# Loads of the port buffer's net but the root gates' tree, whose driver
# may stand behind a chain of delay buffers. Counting that chain as a load
# delayed the tiles with the registers, and the root's rounds on global
# routes chased each other by 64 ps a round (top-grt-4).
proc leads_to { inst target } {
  while { $inst != $target } {
    if { ![string match clock_delay* [$inst getName]] } {
      return 0
    }
    set loads [lmap iterm [[output_net $inst] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 } {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
  }
  return 1
}

proc root_loads { } {
  global root_net root_gate_buffer
  return [lmap iterm [$root_net getITerms] {
    expr { [$iterm isInputSignal] && ![leads_to [$iterm getInst] $root_gate_buffer] ? $iterm : [continue] }
  }]
}

# Whole buffers that come nearest a delay given at every corner (ps): the
# count whose worst corner is least off, so that a tree whose delay shrinks
# less from SS to FF than a buffer's is balanced between the corners, not
# at SS alone
proc whole_buffers { need } {
  global buffer_delay kit_corners
  set middle [expr { int(round([dict get $need SS] / $buffer_delay(SS))) }]
  set best ""
  for { set count [expr { $middle - 2 }] } { $count <= $middle + 2 } { incr count } {
    set error [tcl::mathfunc::max {*}[lmap corner $kit_corners {
      expr { abs([dict get $need $corner] - $count * $buffer_delay($corner)) }
    }]]
    if { $best == "" || $error < [lindex $best 1] } {
      set best [list $count $error]
    }
  }
  return [lindex $best 0]
}

# Delay of one inner cell of the chains at every corner (ps): of the
# tracking cell's inner cells into buffer_delay, by which the alignments
# count, and of the chain cell's at SS into step, by which the siblings'
# balance counts. Each falls back on the mean of all inner cells while no
# chain of its cell stands.
proc measure_pad_delay { } {
  global block buffer_delay chain_delay step kit_corners kit_buffer cts_chain_cell cts_track_cell
  set delays [dict create]
  foreach inst [$block getInsts] {
    # Cells inside a chain, whose load is the next cell; the last of a
    # chain also drives its branch's wire
    if { ![string match clock_delay* [$inst getName]] } {
      continue
    }
    set loads [lmap iterm [[output_net $inst] getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 || ![string match clock_delay* [[[lindex $loads 0] getInst] getName]] } {
      continue
    }
    set master [[$inst getMaster] getName]
    set in [get_pins [$inst getName]/[lindex $kit_buffer 1]]
    set out [get_pins [$inst getName]/[lindex $kit_buffer 2]]
    foreach corner $kit_corners {
      set delay [expr { [clock_arrival $out $corner] - [clock_arrival $in $corner] }]
      dict lappend delays all,$corner $delay
      dict lappend delays $master,$corner $delay
    }
  }
  if { [dict size $delays] == 0 } {
    error "the clock tree has no delay buffers to measure"
  }
  foreach corner $kit_corners {
    foreach { name cell } [list buffer_delay $cts_track_cell chain_delay $cts_chain_cell] {
      set key [expr { [dict exists $delays $cell,$corner] ? "$cell,$corner" : "all,$corner" }]
      set ${name}($corner) [mean [dict get $delays $key]]
      puts [format "Delay of an inner %s: %.1f ps at %s, mean of %d" [lindex [split $key ,] 0] \
        [set ${name}($corner)] $corner [llength [dict get $delays $key]]]
    }
  }
  set step $chain_delay(SS)
}

# Whole buffers for the root: as whole_buffers, among the counts that
# leave the bus-stage registers no more than root_hold_slack_ps before
# their aim (the tiles' flops less the lead) at FF. The root gates' tree has more wire than the register
# tree, so the tiles' flops fall behind the registers from SS to FF (by
# 40 ps on global routes, top-grt-3); the balance then leans to hold at
# FF, where the bus paths into the tiles have no slack to spare, and away
# from setup at SS, where they have.
set root_hold_slack_ps 5
proc root_buffers { need } {
  global buffer_delay kit_corners root_hold_slack_ps
  set middle [expr { int(round([dict get $need SS] / $buffer_delay(SS))) }]
  set best ""
  for { set count [expr { $middle - 3 }] } { $count <= $middle + 3 } { incr count } {
    if { [dict get $need FF] - $count * $buffer_delay(FF) > $root_hold_slack_ps } {
      continue
    }
    set error [tcl::mathfunc::max {*}[lmap corner $kit_corners {
      expr { abs([dict get $need $corner] - $count * $buffer_delay($corner)) }
    }]]
    if { $best == "" || $error < [lindex $best 1] } {
      set best [list $count $error]
    }
  }
  if { $best == "" } {
    return [expr { $middle + 3 }]
  }
  return [lindex $best 0]
}

# Pad the register tree's siblings, each step timed afresh with the given
# parasitics (the caller's update script runs after each change): to the
# latest, in rounds that insert only whole buffers below the need, so that
# arrivals approach the latest from below; then one pass that rounds each
# remaining need to the nearest whole buffer, which halves the residue of
# up to a buffer that the rounds leave (the branches of the bus stages
# spread by 64 ps at SS after the tree stage, top-cts-3). Returns the
# buffers added.
proc balance_siblings { rounds update } {
  global step cts_balance_tolerance_ps root_net
  set inserted 0
  set converged 0
  foreach pass [concat [lrepeat $rounds floor] round] {
    if { $converged && $pass == "floor" } {
      continue
    }
    lassign [plan_net $root_net] latest pads
    set count 0
    foreach item $pads {
      lassign $item pins need
      if { $pass == "floor" } {
        set stages [expr { int($need / $step) }]
      } else {
        set stages [expr { int(round($need / $step)) }]
      }
      if { $need > $cts_balance_tolerance_ps && $stages > 0 } {
        pad $pins $stages
        incr count $stages
      }
    }
    if { $count > 0 } {
      uplevel #0 $update
      # The step starts as the root's buffer, which drives the whole tree;
      # once chains stand, it is the mean of their inner cells
      catch { measure_pad_delay }
    }
    incr inserted $count
    puts [format "Siblings, %s pass: latest register %.1f ps at SS; %d delay buffers" $pass $latest $count]
    set converged [expr { $count == 0 }]
  }
  return $inserted
}

# Move the register tree, or if it is late the root gates' tree, by whole
# buffers so that the bus-stage registers' mean meets the tiles' flops less
# bus_stage_lead_ps (root_buffers), in at most two rounds after the
# siblings are balanced:
# aligning the root in the same rounds as the siblings overshot by 97 ps
# at SS (top-cts-5), since the siblings' pads moved the mean after the
# root's need was read. Returns the buffers added.
proc align_root { update } {
  global root_gate_buffer kit_buffer kit_corners
  set inserted 0
  foreach round {1 2} {
    set root_need [dict create]
    foreach corner $kit_corners {
      dict set root_need $corner [expr { [mean [tile_arrivals $corner]] - $::bus_stage_lead_ps - [mean [bus_arrivals $corner]] }]
    }
    set stages [root_buffers $root_need]
    if { $stages > 0 } {
      pad [root_loads] $stages $::cts_track_cell
    } elseif { $stages < 0 } {
      pad [list [$root_gate_buffer findITerm [lindex $kit_buffer 1]]] [expr { -$stages }] $::cts_track_cell
    }
    puts [format "Root: tiles after the bus-stage mean by %s; %d delay buffers" \
      [join [lmap { corner value } $root_need { format "%.1f ps at %s" $value $corner }] ", "] $stages]
    if { $stages == 0 } {
      break
    }
    uplevel #0 $update
    incr inserted [expr { abs($stages) }]
  }
  return $inserted
}

# Bring the lane input registers to the mean of all the top's registers
# less the lead, to the nearest whole buffer at every corner: pad their
# branch when they are early, and take cells out of the chain that feeds
# lane_clock_buffer alone when they are late and remove is 1. That mean is
# the reference of the track inputs' budgets and of sign-off's port skew.
# The branch hangs on the register tree (flow/top/cts.tcl, lane tap), so
# that the lanes share the registers' path up to the tap. Fed from the
# port buffer through a chain of 27 BUFx4 and a BUFx8 (842 ps at SS), as
# up to top-route-10, the lanes stood 18.3 ps after the top's registers'
# mean at SS and 24.0 ps before it at FF in the clock report, since the
# chain's cells grow more from FF to SS than the register tree's buffers
# and wires, and the chain ran at idle. Returns the buffers added or
# taken out.
proc align_lanes { update { remove 1 } } {
  global kit_corners port_register_lead_ps lane_buffer kit_buffer
  set changed 0
  foreach round {1 2} {
    set lane_need [dict create]
    foreach corner $kit_corners {
      dict set lane_need $corner [expr { [register_mean $corner] - $port_register_lead_ps - [mean [lane_arrivals $corner]] }]
    }
    set lane_stages [whole_buffers $lane_need]
    puts [format "Lane input registers, round %d: before the registers' mean less the lead by %s; %d delay buffers" $round \
      [join [lmap { corner value } $lane_need { format "%.1f ps at %s" $value $corner }] ", "] $lane_stages]
    set input [$lane_buffer findITerm [lindex $kit_buffer 1]]
    if { $lane_stages > 0 } {
      # A buffer of the lane branch's chain drives the next one alone, so
      # it is faster than the chains' mean: 5 buffers moved the lanes 140
      # ps at SS and 72 ps at FF where the mean gave 169 and 88 (scratch
      # run of the top), hence a second round
      pad [list $input] $lane_stages $::cts_track_cell
    } elseif { $lane_stages < 0 && $remove } {
      set chain [chain_above [$input getNet]]
      if { [llength $chain] < -$lane_stages } {
        error "the lane branch has [llength $chain] delay buffers of its own to take out, [expr { -$lane_stages }] needed: its tap on the register tree is too late"
      }
      foreach inst [lrange $chain 0 [expr { -$lane_stages - 1 }]] {
        remove_chain_buffer $inst
      }
    } else {
      if { $lane_stages < 0 } {
        puts "Lane input registers late by [expr { -$lane_stages }] buffers; the chain stays, since cells may not come out at this stage"
      }
      break
    }
    uplevel #0 $update
    incr changed [expr { abs($lane_stages) }]
  }
  return $changed
}

# Report the balance at every corner
proc report_balance { file } {
  global tiles kit_corners tile_insertion_ps bus_registers column_info
  set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
  set report [open $file w]
  foreach corner $kit_corners {
    set lanes [lane_arrivals $corner]
    set tile_values [tile_arrivals $corner]
    set port_mean [mean [concat $lanes $tile_values]]
    puts $report [format "Clock arrival at %s (ps), tiles with their own insertion delay of %.1f ps" \
      $corner $tile_insertion_ps($corner)]
    puts $report [format "  lane input registers: %d, least %.1f, mean %.1f, most %.1f" [llength $lanes] \
      [tcl::mathfunc::min {*}$lanes] [mean $lanes] [tcl::mathfunc::max {*}$lanes]]
    set bus [bus_arrivals $corner]
    puts $report [format "  bus-stage registers: %d, least %.1f, mean %.1f, most %.1f; tiles' flops %.1f after their mean" \
      [llength $bus] [tcl::mathfunc::min {*}$bus] [mean $bus] [tcl::mathfunc::max {*}$bus] \
      [expr { [mean $tile_values] - [mean $bus] }]]
    set columns [concat {*}[lmap column $column_info {
      lmap name [lindex $column 1] { clock_arrival [get_pins $name/CLK] $corner }
    }]]
    puts $report [format "  column registers: %d, least %.1f, mean %.1f, most %.1f; tiles' flops %.1f after their mean" \
      [llength $columns] [tcl::mathfunc::min {*}$columns] [mean $columns] [tcl::mathfunc::max {*}$columns] \
      [expr { [mean $tile_values] - [mean $columns] }]]
    lappend bus {*}$columns
    set registers [lmap pin $clock_pins {
      set value [get_property $pin arrival_max_rise]
      expr { $value == "" ? [continue] : [clock_arrival $pin $corner] }
    }]
    puts $report [format "  all registers: %d, least %.1f, mean %.1f, most %.1f" [llength $registers] \
      [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers]]
    foreach tile $tiles value $tile_values {
      puts $report [format "  %-10s flops at %.1f" [$tile getName] $value]
    }
    set spread [expr { max([tcl::mathfunc::max {*}$lanes {*}$tile_values {*}$bus] - $port_mean,
                            $port_mean - [tcl::mathfunc::min {*}$lanes {*}$tile_values {*}$bus]) }]
    puts $report [format "  mean at the port registers %.1f at %s; lanes, bus stages and tiles farthest from it by %.1f ps (limit 5%% of the period, 47 ps)" \
      $port_mean $corner $spread]
  }
  close $report
  puts [read [open $file]]
}

# Registers on port paths, as the port budgets and sign-off's port skew
# count them: the flops that a data port reaches and the flops that reach
# an output port, scan ports included, each by its clock pin. The tiles and
# SRAMs, which are macros, and the lane input registers, which their own
# branch aligns, are left out. scan_en and rst_n are left out too: scan_en
# reaches every scan flop in the flow's constraints, and rst_n meets only
# the reset synchroniser, which has no port budget.
proc port_register_pins { { with_lanes 0 } } {
  global lane_registers
  set lane [dict create]
  if { !$with_lanes } {
    foreach name $lane_registers {
      dict set lane $name 1
    }
  }
  set inputs [get_ports -quiet {trk* scan_in*}]
  set outputs [get_ports -quiet {lnk* stat_err* scan_out*}]
  set cells [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                    [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
  set pins {}
  foreach cell $cells {
    # A port that reaches a port directly gives the top instance itself,
    # which has no name and is no register
    if { [get_full_name $cell] == "" } {
      continue
    }
    # The database escapes brackets in instance names (data_q\[0\]_reg)
    # and the timer does not, so a lookup by the timer's name finds no
    # bracketed register: map the timer's instance to the database's.
    set inst [sta::sta_to_db_inst $cell]
    if { $inst == "NULL" || $inst == "" } {
      error "port register [get_full_name $cell] has no database instance"
    }
    if { [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
         || [dict exists $lane [$inst getName]] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock != "NULL" } {
      lappend pins $clock
    }
  }
  if { [llength $pins] == 0 } {
    error "no port registers found behind the track and scan ports"
  }
  return [lsort -unique $pins]
}

# Mean clock arrival of every register of the top at a corner (ps), the
# reference of the port budgets and of sign-off's port skew
proc register_mean { corner } {
  set clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"]
  return [mean [lmap pin $clock_pins {
    set value [get_property $pin arrival_max_rise]
    expr { $value == "" ? [continue] : [clock_arrival $pin $corner] }
  }]]
}

# Take a cell out of a delay chain: its loads move to its input net
proc remove_chain_buffer { inst } {
  global kit_buffer
  set input_net [[$inst findITerm [lindex $kit_buffer 1]] getNet]
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Trim of registers against their aims, leaf by leaf. A target is a
# register's clock pin, with its offset from the registers' mean at every
# corner (ps, positive when it arrives early), the window about the mean
# that it must lie in (early and late, ps) and its aim inside the window
# (ps before the mean). Targets group by their clock leaf, the net at their
# clock pins. A leaf with a target outside its window at some corner moves
# as a whole: a chain of delay buffers at its driver's clock input when its
# targets are early, or cells taken out of the delay chain that feeds it
# alone when they are late, by the count that leaves its targets least
# outside their windows at every corner and then nearest their aims. A pad
# a register, as the first trim made, costs a buffer a register: the 215
# such pads of top-route-5 raised the top's idle clock power from 2.409 to
# 3.559 mW at TT and the idle ratio from 14.8% to 16.3%; and each round
# chose a register's count by its worst corner alone, so that after two
# rounds four port registers stood up to 55.8 ps after the mean at SS in
# top-signoff-6, against 47.05 ps. A leaf whose driver is a trunk cell of
# the tree, whose delay other branches share, or whose targets its own
# count cannot bring into their windows, pads its early targets one by one.
set port_early_ps 30
set port_late_ps 30
set trim_most_buffers 4

# A leaf or gate moves only when its targets lie more than this (ps)
# outside their windows. In top-route-6 the ECO's rounds moved leaves
# that lay 1 to 6 ps outside, by a buffer of 36 ps at SS and 19 ps at FF,
# back and forth: the second and third rounds added 32 cells for little.
set trim_act_ps 8

# A clock gate whose registers are nearly all targets moves as a whole,
# by one chain at its clock input, in place of a chain at each of its
# leaves: on top-route-6's extracted wires the eight leaves behind each
# of the bus stages' gates lay within 4 ps of each other, and the leaf
# trim gave each the same two buffers.
set trim_gate_share 0.75

# The pin at which a chain delays a leaf alone: its driver's clock input,
# unless the driver is a trunk cell of the tree; "" then
proc leaf_pad_pin { net } {
  global port_buffer lane_buffer kit_buffer kit_icg
  set driver [driver_of $net]
  if { $driver == "NULL" || $driver == $port_buffer || $driver == $lane_buffer
       || [regexp {^(root_gate_tree_|column_clock_buffer_)} [$driver getName]] } {
    return ""
  }
  foreach pin [list [lindex $kit_buffer 1] [lindex $kit_icg 2]] {
    set iterm [$driver findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return ""
}

# Cells of delay chains that feed one leaf alone, nearest the leaf first:
# each drives nothing but the next cell of its chain, the leaf's driver,
# or, for a pad of one register, that register alone
proc leaf_chain_cells { net } {
  global kit_buffer
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    return {}
  }
  if { [string match clock_delay* [$driver getName]] && [llength [input_loads $net]] == 1 } {
    # A pad of one register: the register is the whole leaf
  } elseif { [string match clock_delay* [$driver getName]] } {
    set net [[$driver findITerm [lindex $kit_buffer 1]] getNet]
  } else {
    set pin [leaf_pad_pin $net]
    if { $pin == "" } {
      return {}
    }
    set net [$pin getNet]
  }
  return [chain_above $net]
}

# Cells of the delay chain that drives a net alone, nearest the net first
proc chain_above { net } {
  global kit_buffer
  set cells {}
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![string match clock_delay* [$driver getName]] || [llength [input_loads $net]] != 1 } {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm [lindex $kit_buffer 1]] getNet]
  }
  return $cells
}

# The clock gate above a leaf, up the leaf's buffers and delay chains, or
# "" where a trunk cell of the tree comes first
proc leaf_gate { net } {
  global kit_icg kit_buffer port_buffer lane_buffer
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || $driver == $port_buffer || $driver == $lane_buffer
         || [regexp {^(root_gate_tree_|column_clock_buffer_)} [$driver getName]] } {
      return ""
    }
    if { [$driver findITerm [lindex $kit_icg 3]] != "NULL" } {
      return $driver
    }
    set input [$driver findITerm [lindex $kit_buffer 1]]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
}

# How far a group of targets lies outside its windows (ps, 0 inside) and
# from its aims (ps) with count delay buffers added (removed if negative)
proc leaf_score { targets count } {
  global kit_corners buffer_delay
  set outside 0.0
  set off 0.0
  foreach target $targets {
    lassign $target iterm offsets early late aim
    foreach corner $kit_corners {
      set value [expr { [dict get $offsets $corner] - $count * $buffer_delay($corner) }]
      set outside [expr { max($outside, $value - $early, -$late - $value) }]
      set off [expr { max($off, abs($value - $aim)) }]
    }
  }
  return [list [format %.1f $outside] [format %.1f $off]]
}

# The count from least to most that lies least outside the windows, then
# nearest the aims, then changes the fewest cells (lsort is stable, so the
# last key sorted is the first compared)
proc leaf_count { targets least most } {
  set rows {}
  for { set count $least } { $count <= $most } { incr count } {
    lappend rows [list {*}[leaf_score $targets $count] [expr { abs($count) }] $count]
  }
  foreach index {2 1 0} {
    set rows [lsort -real -index $index $rows]
  }
  return [lindex $rows 0 3]
}

# A target with count buffers taken into its offsets
proc shift_target { target count } {
  global buffer_delay
  lassign $target iterm offsets early late aim
  set shifted [dict map { corner value } $offsets { expr { $value - $count * $buffer_delay($corner) } }]
  return [list $iterm $shifted $early $late $aim]
}

proc trim_registers { targets } {
  global block trim_most_buffers kit_corners trim_act_ps trim_gate_share kit_icg
  set leaves [dict create]
  foreach target $targets {
    dict lappend leaves [[[lindex $target 0] getNet] getName] $target
  }
  set added 0
  set removed 0
  set single 0
  set left 0
  # Gates first
  set gates [dict create]
  foreach target $targets {
    set gate [leaf_gate [[lindex $target 0] getNet]]
    if { $gate != "" } {
      dict lappend gates [$gate getName] $target
    }
  }
  set done [dict create]
  dict for { name group } $gates {
    lassign [leaf_score $group 0] outside_before
    if { $outside_before <= $trim_act_ps } {
      continue
    }
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm [lindex $kit_icg 2]]
    set flops [flops_below [output_net $gate]]
    if { [llength $group] < $trim_gate_share * [llength $flops] } {
      continue
    }
    set chain [chain_above [$clock_pin getNet]]
    set count [leaf_count $group [expr { -[llength $chain] }] $trim_most_buffers]
    lassign [leaf_score $group $count] outside_after
    if { $count == 0 || $outside_after > $trim_act_ps } {
      continue
    }
    puts [format "Clock gate %s: %d targets of %d registers, %.1f ps outside their windows; %d delay buffers (%.1f ps outside after)" \
      $name [llength $group] [llength $flops] $outside_before $count $outside_after]
    if { $count > 0 } {
      pad [list $clock_pin] $count $::cts_track_cell
      incr added $count
    } else {
      foreach cell [lrange $chain 0 [expr { -$count - 1 }]] {
        remove_chain_buffer $cell
      }
      incr removed [expr { -$count }]
    }
    foreach target $group {
      dict set done [pin_name [lindex $target 0]] 1
    }
  }
  dict for { name group } $leaves {
    set group [lmap target $group { expr { [dict exists $done [pin_name [lindex $target 0]]] ? [continue] : $target } }]
    if { [llength $group] == 0 || [lindex [leaf_score $group 0] 0] <= $trim_act_ps } {
      continue
    }
    set net [$block findNet $name]
    set pad_pin [leaf_pad_pin $net]
    set chain [leaf_chain_cells $net]
    set count [leaf_count $group [expr { -[llength $chain] }] [expr { $pad_pin == "" ? 0 : $trim_most_buffers }]]
    lassign [leaf_score $group 0] outside_before
    lassign [leaf_score $group $count] outside_after
    set offsets [lmap target $group {
      lmap corner $kit_corners { format %.1f [dict get [lindex $target 1] $corner] }
    }]
    set earliest [lmap index [lsearch -all $kit_corners *] { tcl::mathfunc::max {*}[lmap row $offsets { lindex $row $index }] }]
    set latest [lmap index [lsearch -all $kit_corners *] { tcl::mathfunc::min {*}[lmap row $offsets { lindex $row $index }] }]
    puts [format "Clock leaf %s: %d targets, %s ps to %s ps before the mean at %s, %.1f ps outside their windows; %d delay buffers (%.1f ps outside after)" \
      $name [llength $group] [join $latest /] [join $earliest /] [join $kit_corners /] $outside_before $count $outside_after]
    if { $count > 0 } {
      pad [list $pad_pin] $count $::cts_track_cell
      incr added $count
    } elseif { $count < 0 } {
      foreach cell [lrange $chain 0 [expr { -$count - 1 }]] {
        remove_chain_buffer $cell
      }
      incr removed [expr { -$count }]
    }
    if { $outside_after <= 0 } {
      continue
    }
    # The targets still outside, one by one: the early ones get a pad of
    # their own; the late ones are reported
    foreach target $group {
      set target [shift_target $target $count]
      if { [lindex [leaf_score [list $target] 0] 0] <= $trim_act_ps } {
        continue
      }
      set own [leaf_count [list $target] 0 $trim_most_buffers]
      if { $own > 0 } {
        pad [list [lindex $target 0]] $own $::cts_track_cell
        incr added $own
        incr single
      } else {
        incr left
      }
      puts [format "  register %s: %s ps before the mean at %s; %d delay buffers of its own" [pin_name [lindex $target 0]] \
        [join [lmap corner $kit_corners { format %.1f [dict get [lindex $target 1] $corner] }] /] [join $kit_corners /] $own]
    }
  }
  puts [format "Trim: %d targets on %d leaves; %d delay buffers added (%d on single registers), %d taken out; %d targets left outside their windows" \
    [llength $targets] [dict size $leaves] $added $single $removed $left]
  return [expr { $added + $removed }]
}

# Port registers as targets: each within port_early_ps and port_late_ps
# of the registers' mean (sign-off allows 47 ps, 5% of the period; the
# margin covers the move from global routes to extracted wires), aimed at
# the mean, or for the lane input registers at the mean less their lead.
# With with_lanes, as in the ECO on extracted wires, the lane input
# registers are targets too: the lanes' branch aligns their median only,
# and in top-signoff-5 seven lane registers of one leaf at the far end of
# lane 0 stood 47.96 ps before the mean at FF, against 47.05 ps.
proc port_targets { with_lanes } {
  global kit_corners port_early_ps port_late_ps port_register port_register_lead_ps
  set means [dict create]
  foreach corner $kit_corners {
    dict set means $corner [register_mean $corner]
  }
  set targets {}
  foreach iterm [port_register_pins $with_lanes] {
    set pin [get_pins [pin_name $iterm]]
    set offsets [dict create]
    foreach corner $kit_corners {
      dict set offsets $corner [expr { [dict get $means $corner] - [clock_arrival $pin $corner] }]
    }
    set aim [expr { [info exists port_register([[$iterm getInst] getName])] ? $port_register_lead_ps : 0 }]
    lappend targets [list $iterm $offsets $port_early_ps $port_late_ps $aim]
  }
  return $targets
}

# Bus-stage registers as targets, aimed at the bus stages' mean, which the
# root's alignment puts at the tiles' flops less the lead, and held within
# bus_early_ps before and bus_late_ps after the registers' mean, the
# reference of the clock report. On top-route-5's extracted wires they
# spread over 222 ps at SS in the clock report, lane 2's slot registers
# 100 ps before the mean and a few control registers 120 ps after it,
# against 47 ps about the port registers' mean. A window about the bus
# stages' own mean, as in top-route-8, let lane 2's slot registers stand
# 45 ps before the registers' mean at SS, since the bus stages' mean lay
# 14 ps before it, and the clock report read them 52.2 ps early. The early
# side is tighter by the 7 ps by which the clock report read them earlier
# than the flow's extraction.
set bus_early_ps 25
set bus_late_ps 30
proc bus_targets { skip } {
  global block kit_corners bus_registers bus_early_ps bus_late_ps
  set means [dict create]
  set aims [dict create]
  foreach corner $kit_corners {
    dict set means $corner [register_mean $corner]
    dict set aims $corner [expr { [dict get $means $corner] - [mean [bus_arrivals $corner]] }]
  }
  # The aim is one figure, the bus stages' lead on the registers' mean at
  # SS, kept inside the window
  set aim [expr { min($bus_early_ps, max(-$bus_late_ps, [dict get $aims SS])) }]
  set targets {}
  foreach name $bus_registers {
    set iterm [[$block findInst $name] findITerm CLK]
    if { [dict exists $skip [pin_name $iterm]] } {
      continue
    }
    set offsets [dict create]
    foreach corner $kit_corners {
      dict set offsets $corner [expr { [dict get $means $corner] - [clock_arrival [get_pins $name/CLK] $corner] }]
    }
    lappend targets [list $iterm $offsets $bus_early_ps $bus_late_ps $aim]
  }
  return $targets
}

# Trim the port registers, with the lane input registers when with_lanes,
# and the bus-stage registers when with_bus; the caller's update script
# runs after a change. Returns the cells added or taken out.
proc trim_port_registers { update { with_lanes 0 } { with_bus 0 } } {
  set targets [port_targets $with_lanes]
  if { $with_bus } {
    set skip [dict create]
    foreach target $targets {
      dict set skip [pin_name [lindex $target 0]] 1
    }
    lappend targets {*}[bus_targets $skip]
  }
  set changed [trim_registers $targets]
  if { $changed > 0 } {
    uplevel #0 $update
  }
  return $changed
}
