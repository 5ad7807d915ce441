# Projector top settings

set design proj_top
set clock_port clk
set reset_port rst_n
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Hardened tile and map SRAMs

set tile_master proj_tile
set sram_master fakeram7_256x32

# The tile's views come from its own flow; make passes their paths. Without
# a Liberty view the tile has no timing arcs, so paths into and out of it
# are not timed.
set tile_lef $::env(TILE_LEF)
set tile_libs [dict create]
foreach corner $kit_corners {
  if { [info exists ::env(TILE_LIB_$corner)] && $::env(TILE_LIB_$corner) != "" } {
    dict set tile_libs $corner $::env(TILE_LIB_$corner)
  }
}

# The SRAM has one typical view, read for every corner and derated in the SDC
set sram_lef $kit_platform/lef/$sram_master.lef
set sram_lib $kit_platform/lib/NLDM/$sram_master.lib

set macro_lefs [list $sram_lef $tile_lef]
set macro_libs [dict create]
foreach corner $kit_corners {
  dict set macro_libs $corner [list $sram_lib]
  if { [dict exists $tile_libs $corner] } {
    dict lappend macro_libs $corner [dict get $tile_libs $corner]
  }
}

# Synthesis

# The tile is synthesised by its own flow and the SRAM is a macro, so both
# stay black boxes; the tile's ports come from its RTL
set synth_blackboxes [list $tile_master]
set synth_macro_libs [list $sram_lib]

# Flops, clock gates and tie cells are RVT (Specification, section Vt plan);
# logic maps to RVT and LVT, and SLVT enters only through placement repair
set synth_flavours {RVT LVT}

# Cells without a scan twin, scan flops and gates that only later stages
# place, and the smallest cells, which the platform bars to ease congestion
set synth_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# A gate costs the area of three enable multiplexers
set icg_min_bank 3

# Delay target of the mapper at SS, under the 760 ps that the period leaves
# after uncertainty, clock to output, setup and derate, so that the mapper
# restructures the paths to the SRAM pins, whose wires take a large share.
# With 760 the placed top missed by 78 ps on the lane 3 SRAM address.
set abc_delay_target_ps 500

# Load on each mapped output for the mapper, four BUFx2 inputs as the platform takes
set abc_load_ff 3.898

# Repair and placement may use every flavour; the smallest cells stay barred
set place_flavours {RVT LVT SLVT}
set place_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Floorplan (Specification, section Floorplan)
#
# From south to north: port band, tile row 8-15 (MX), spine, tile row 0-7
# (R0), port band. The die's width and height follow from the tile
# abstract's size and the figures below, in whole rows and sites.

# Room between core and die for the pins' access wires and the grid's ends
set core_margin 1.08

# Port bands of powered, tapped rows along the west, north and south edges,
# deep enough for two or three rows of port buffers and their taps
set band_depth 10.0

# Space between a tile and the rows around it; rows within it are removed.
# This is also the gap between each tile row and the spine (2 um at most).
set tile_halo 1.08

# Channels between tiles (12 um at most, Requirements, item 5); tile
# positions snap to 0.432 um, the common pitch of M5 tracks (0.048) and
# sites (0.054), so that the tile's M5 pins fall on the top's tracks
set tile_channel 10.8
set tile_grid 0.432

# Spine height: the 42 um SRAMs with about 9 um of rows above and below
set spine_height 60.0

# Lane groups: each lane's phi SRAM (pins west) and eta SRAM (mirrored, pins
# east) stand back to back with their lane's logic on either side. Pairs are
# at least 40 um apart (Specification, section Floorplan), so that their
# 6 mW don't share one bump of the 50 um bump pitch.
set sram_pair_gap 41.0
set sram_back_gap 0.54

# Channel kept free of logic at each SRAM pin edge during global placement,
# for the hold buffers that the SRAM inputs need later
set sram_pin_channel 5.0

# Margin around each SRAM in which its own grid replaces the spine's
set sram_halo 0.54

# SRAM origins snap to 2.16 um in y (M4 tracks and rows), so that the pins
# fall on the top's M4 tracks
set sram_grid_y 2.16

# Rows shorter than this are removed: they would lack taps
set row_min_width 14.0

# Bus corridor in the middle of the spine, free of the spine's M6 straps
# (only the SRAMs' own grids cross it, in the lane groups): 256 data bits
# and the framing, about half on M6 at its 0.064 um pitch, half on M4
set bus_corridor_height 24.0

# Pins: horizontal edges on M5, the west edge on M4, at least this long (um)
set pin_layer M5
set west_pin_layer M4
set pin_length 0.3

# Power grid: M5 strap pairs in the spine and the port bands, closer than
# the tile's 2.976 um since the spine's straps carry their current up to
# 12 um to the nearest M6 strap beside the bus corridor. The ports on the
# north and south edges keep clear of them.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set strap_offset 1.0

# Scan

# Chains hold at most 3,000 flops (Specification, section Modes and scan)
set scan_max_chain 3000

# The top's own chains are the last two bits of scan_in and scan_out; the
# others pass to the tiles (Interface, section Ports of proj_top)
set scan_own_chains 2

# Placement

# The clock port's buffer drives the whole tree from the west edge. It is
# stronger than the tree's root buffer and not among the tree builder's
# buffers, because the builder leaves alone a net that one of its own
# buffers drives (CTS-0105).
set clock_port_buffer BUFx16f_ASAP7_75t_R

# The top routes signals on M2 to M7 and keeps M8 and M9 for the supply
# (Requirements, item 6). The clock runs on M5 to M7, so that its long
# horizontal wires along the spine lie on M6 (12 ohm/um) and not on M4
# (20 ohm/um): on M4 to M7, global routing made the root gates' tree
# 140 ps slower at SS than the tree stage's estimate and the tiles' flops
# fell 40 ps behind the registers from SS to FF (top-grt-3), since wire
# delay does not shrink at FF as the cells' does.
set signal_layers M2-M7
set clock_layers M5-M7

# Clock wires are estimated as M6 (12 ohm/um), where the top's tree runs
# along the spine
set clock_rc_layer M6

# Target bin density of global placement: the spine's rows are mostly free,
# so each lane's logic packs around its SRAM pins instead of spreading over
# the lane group
set place_density 0.55

# Clock tree

# The map SRAMs' clock pin, which the tree builder must not see: it would
# put the SRAMs on a macro tree clocked ahead of the registers
set sram_clock_pin clk

# Clock buffers are RVT (Specification, section Vt plan), as in the tile,
# whose tree the top's tree is balanced against; the root the strongest
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R

# The tree builder's tree and leaf buffer, which drives a leaf's flops
# within the clock slew limit at a third less power than BUFx12 (scratch
# runs of the tree stage; flow/top/cts.tcl)
set cts_leaf_buffer BUFx8_ASAP7_75t_R

# The root gates' tree is repeated at most this far apart (um) along its
# trunk and every branch, so that its delay lies in cells and scales across
# corners like the padded register tree. With buffers 120 um apart on the
# trunk and at the branch points alone, the long wires shrank little from
# SS to FF and the tiles' clock lagged at FF. At 60 um the tree took 160 ps
# more at SS, and the registers' pads with it, which cost hold at FF.
set root_gate_repeater_step 100

# Buffer of the root gates' tree, the register tree's root buffer
set root_gate_tree_buffer $cts_root_buffer

# Rows (0.27 um each) between the trunk of the root gates' tree and its
# branches. The trunk runs from the port buffer at the west edge to the
# middle of the columns, over the west half's branches; on one row, their
# M6 wires lay side by side, and on top-route-4's extracted wires the west
# half's nets took 0.18 to 0.23 fF/um against 0.11 to 0.13 fF/um in the
# east, so that the tiles of columns 0 to 3 were clocked 43 ps after those
# of columns 4 to 7 at SS and 30 ps at FF. 16 rows are 4.32 um.
set root_gate_trunk_rows 16

# The lane branch's own tree (flow/top/cts.tcl): nodes of the root buffer,
# leaves of BUFx8, which drives its registers within the clock slew limit
# as it does a padded leaf, and at most this many registers a leaf
set lane_tree_buffer $cts_root_buffer
set lane_leaf_buffer BUFx8_ASAP7_75t_R
set lane_leaf_size 20

# The lane branch hangs on the register tree (flow/top/cts.tcl): at a net
# whose driver lies within this reach (um) of the lane buffer, and that
# leaves at least this much delay (ps) of the branch's own between the tap
# and the lane buffer at SS, and some at FF, so that the later stages can
# move the lanes either way. The lane buffer stands at the west edge, and on the
# tree stage of top-route-11 the register tree's nearest ungated nodes
# above its leaves stood 117 to 145 um from it, 30 to 100 ps ahead of
# the lanes' need; within 60 um none was early enough, and the branch
# stayed behind a chain of 22 BUFx4 from the root. The upper nodes' long
# wires shrink less from SS to FF than the lane branch's cells: a node
# with 64.8 ps to spare at SS had 18.0 ps at FF, so that two BUFx4 (32.6
# ps at SS) as the spare would have excluded it.
set lane_tap_reach_um 150
set lane_tap_spare_ps 50

# Repeaters on the wire from the lane branch's tap, at most this far apart
# (um), so that the wire's delay, which shrinks little from SS to FF, stays
# small against the cells'
set lane_tap_step_um 50

# The delays that balance the register tree and align it with the tiles'
# flops are chains of RVT buffers, so that they track the tile's tree of
# RVT buffers across corners. Each chain ends in a BUFx8, which drives a
# leaf's registers within the clock slew limit, and the cells above it are
# cts_chain_cell (below). A branch is padded when it arrives earlier
# than the latest of its siblings by more than the tolerance (ps), a fifth
# of the 47 ps allowed, in at most this many rounds of timing.
set cts_delay_buffer BUFx8_ASAP7_75t_R

# Inside a chain, where a cell drives only the next one, HB1xp67. The
# chains run at idle, and on top-route-11 the 333 BUFx2 inside them took
# 0.480 mW of the top's 2.674 mW idle clock tree at TT (1.44 uW each;
# power of each top cell under the idle activity, scratch probe), while
# the idle ratio missed by 0.015 mW. Alone in a chain of ten, HB1xp67
# takes 17.6 ps at TT for 0.65 uW against BUFx2's 17.1 ps for 1.35 uW
# (the kit's RVT Liberty, no wire; 27.1 / 12.3 ps at SS / FF against
# 26.5 / 12.1 ps). With the 333 swapped in place on top-route-11's
# netlist and parasitics, the power ratio read 14.7% (8.434 of 57.387 mW)
# and the registers behind the longest chains moved up to 85 ps later at
# SS and 28 ps at FF, so that a stage of HB1xp67 on its routed wire takes
# about 7 ps more than BUFx2's at SS and 2 ps more at FF: its weaker
# drive feels the wire. The flow measures the chain cell's delay on the
# built tree, so fewer cells give a branch its delay at SS; at FF a
# padded branch then comes about 3.5 ps per 100 ps of padding earlier
# than behind BUFx2, which the later stages' alignments at every corner
# see. Up to top-route-11 the chains were BUFx2: with the inner cells of
# top-route-3's chains swapped (a scratch probe), a stage took 27.5 /
# 18.8 / 13.7 ps at SS / TT / FF on extracted wires against BUFx8's 33.5
# / 23.6 / 17.6.
set cts_chain_cell HB1xp67_ASAP7_75t_R

# The chains that align one structure against another (the port
# registers' branch against the registers' mean, the column registers and
# the register tree against the tiles' flops) are long, up to 620 ps at
# SS, and must track them across corners: BUFx4, whose stage grows 1.93
# times from FF to SS (36.0 / 25.0 / 18.6 ps at SS / TT / FF on extracted
# wires, scratch probe on top-route-3) against BUFx2's 2.01 and BUFx8's
# 1.90, the tiles' tree's 1.86 and the registers' mean's 1.80. With BUFx2
# there, the lanes moved 65 ps against the registers' mean from SS to FF
# on global routes and the column registers 18 ps against the tiles'
# flops (scratch run of the top), against 24 and under 1 ps with BUFx8
# (top-route-3).
set cts_track_cell BUFx4_ASAP7_75t_R
set cts_balance_tolerance_ps 10
set cts_pad_rounds 4

# The bus-stage registers, which launch the bus into the tiles, are aimed
# this far (ps) before the tiles' flops at every corner. The tile's view
# times its bus pins with the sharp edge of the SDC's BUFx2, but the top
# drives them from repeaters shared by four tiles, with edges of 140 to
# 314 ps at SS (top-route-3, top-eco-3), under which the tile's port
# buffer takes up to 84 ps at SS against 28 ps (its Liberty table). In
# flat timing of top-eco-3 with the scratch tile tile-scratch-t1, the bus
# into the tiles kept 41.9 ps at SS where the top's own view read 79.2 ps,
# with the register tree 46 ps before the tiles' flops; aligned, the bus
# would keep about -4 ps flat. The lead stays within the 47 ps that the
# clock report allows about the port registers' mean, and the bus paths
# into the tiles are long enough to cover it in hold at FF.
set bus_stage_lead_ps 20

# Flops of one tile, 2,918 in its final netlist (the project's clock report
# of top-route-10), by which flow/top/view_gaps.tcl weighs the tiles' flops
# against the top's registers in the mean clock arrival of the whole block
set tile_register_count 2918

# The tiles' own insertion delay in the flat design less that of the
# tile's view (ps): the project's clock report of top-route-10 read the
# flops' mean 309.6 / 217.2 / 164.2 ps after the tile pin at SS / TT / FF,
# where the middle of the view's clock-tree arcs gives 298.2 / 219.6 /
# 166.3 ps. The flow adds it to the view's figure, so that it places the
# tiles' flops where flat timing and the clock report find them.
set tile_insertion_gap_ps [dict create SS 11.4 TT -2.4 FF -2.1]

# Repair margins in ps, as in the tile. Hold is repaired at FF 10 ps beyond
# the SDC's 8 ps uncertainty, since extracted wires differ from the
# estimates and flat timing reads paths into a tile a few ps worse than its
# view. Setup keeps 10 ps against the step from placement estimates to
# global-route wires.
set setup_margin 10
set hold_margin 10

# Hold repair may also use the kit's hold buffers, which the *xp* pattern
# bars with the other smallest cells; the SRAM inputs need about 50 ps each
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing

# Share of each layer's tracks that global routing keeps free for the
# detailed router, the platform's value
set grt_adjustment 0.25

# Slew margin (%) of the repair on the global routes, as in the tile, where
# extracted wires gave slews up to 15% over the kit's limit behind fanout
# buffers that the estimate had passed
set route_slew_margin 20

# Final

# Plain fill cells only, since decap cells added after routing can break
# spacing to the wires; of every Vt flavour, since a filler must match the
# implant of its neighbours
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
