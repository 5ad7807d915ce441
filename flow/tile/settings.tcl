# Region tile settings

set design proj_tile
set clock_port clk
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Synthesis

# Flops, clock gates and tie cells are RVT (Specification, section Vt plan).
# Logic maps to RVT and LVT only, so that SLVT enters only where placement
# repair finds a path that needs it.
set synth_flavours {RVT LVT}

# Flops and latches without a scan twin, scan flops and gates, which later
# stages place, and the smallest cells, which the platform bars to ease
# routing congestion
set synth_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# A gate costs the area of three enable multiplexers
set icg_min_bank 3

# Delay target of the mapper at SS, well under the 760 ps that the period
# leaves after uncertainty, clock to output, setup and derate, so that the
# mapper restructures the insertion loop instead of only sizing it. Placed
# register paths missed by 25 ps with 760, met with 44 ps to spare with 500
# and with 70 ps with 400, for 8% more cells than 500.
set abc_delay_target_ps 400

# Load on each mapped output for the mapper: four BUFx2 inputs, as the
# platform takes it
set abc_load_ff 3.898

# Repair may also use SLVT; cells without a scan twin, gates and the
# smallest cells stay barred
set place_flavours {RVT LVT SLVT}
set place_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG* DHL* DLL*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Floorplan

# Cells and taps over the core at placement (Requirements, item 5), and the
# growth of the scan-inserted cell area, without the mapper's buffers,
# through placement and repair: 5.2% in the first run with setup repair
set target_utilisation 0.52
set placement_growth 0.05

# Square tile (height over width), as the two rows of eight tiles and the
# spine are planned
set core_aspect 1.0

# Four rows between core and die, for the pins' access wires
set core_margin 1.08

# Pins on M5 (Specification, section Floorplan), longer than M5's minimum
# area needs (0.083 um)
set pin_layer M5
set pin_length 0.3

# Power grid: pairs of M5 straps, which are the tile's supply pins, at the
# width and pitch of the platform's grid for a block
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976
set strap_offset 1.5

# Scan

# Chains hold at most 3,000 flops (Specification, section Modes and scan)
set scan_max_chain 3000

# Placement

# Tiles route on M1 to M5 (Requirements, item 6), signals from M2 above the
# cells' pins, clocks on M4 and M5
set signal_layers M2-M5
set clock_layers M4-M5

# Clock wires are estimated as M5 (19 ohm/um), where the tree routes
set clock_rc_layer M5

# Target bin density of global placement, a little above the 52% average, so
# that cells cluster by connection instead of filling the core evenly
set place_density 0.62

# Clock tree

# Clock buffers are RVT (Specification, section Vt plan), and the root is
# the strongest of them
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R

# Rounds of the trim after the tree is built, each removing at most one of
# the tree's buffers
set cts_trim_rounds 10

# Repair margins in ps. Setup keeps 40 ps, since extracted wires read the
# worst register path 21 ps slower at SS than the global routes on which it
# had been repaired in the first routed tile (+11.0 to -10.0 ps), and 31 ps
# slower in the second (+30.1 to -0.6 ps). Hold keeps 15 ps at every corner
# beyond the SDC's 8 ps uncertainty, since extraction took 4.4 ps from hold
# at FF in the first (+10.0 to +5.6 ps) and 4.9 ps in the second (+15.0 to
# +10.1 ps), and the top's flat timing reads hold inside a block 4 to 6 ps
# worse than the block alone.
set setup_margin 40
set hold_margin 15

# Hold repair may also use the kit's hold buffers, which the platform's
# *xp* pattern bars with the other smallest cells. Each delays as much as
# two or three BUFx2, and the tile's 270 inputs need about 50 ps each at SS
# against the 5% derates on a 385 ps tree. The repair puts the same cell on
# every path, the one with the most delay for its area (HB4xp67), so a hop
# that needs a few ps gets a whole HB4xp67 too. The list stays whole: with
# HB1xp67 alone, the tree stage of the chains ordered by clock branch
# stacked 1,100 cells (991 on 307 input paths, 64.2 um2) in place of 406
# HB4xp67 (41.4 um2), while the shift paths, the small needs, hold 56.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing

# Share of each layer's tracks that global routing keeps free for the
# detailed router, the platform's value
set grt_adjustment 0.25

# Slew margin (%) of the repair on the global routes. In the second routed
# tile, extracted wires gave 25 pins at SS and 31 at FF slews up to 15% over
# the kit's 320 ps limit, behind fanout buffers that the estimate had passed.
set route_slew_margin 20

# Final

# Plain fill cells only, since decap cells added after routing can break
# spacing to the wires; of every Vt flavour, since a filler must match the
# implant of its neighbours
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
