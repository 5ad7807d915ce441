Projector specification
=======================

The projector is the track-to-calorimeter stage of a Level-1 particle-flow correlator ASIC that serves one of eighteen detector phi sectors. It takes the tracks of each event on four lanes, projects every track to the calorimeter face through two map SRAMs per lane, broadcasts the projected tracks to sixteen region tiles, and sends from each tile a sorted list of the tracks that fall in its region. It runs on one clock at 1.0625 GHz (941 ps) and is built in ASAP7.

The design has two levels. The top, ``proj_top``, holds the four lanes, the eight map SRAMs, the event control and the broadcast bus in a central spine. The tile, ``proj_tile``, is hardened once and placed sixteen times (``u_tile_0`` to ``u_tile_15``). This document is the plan of the block. It gives the units, their pipeline, clock gating, reset, scan, floorplan, clock plan, power grid and sizes. What is seen at the ports, bit by bit and cycle by cycle, is given in the Interface, which this document cites by section and does not repeat. Widths and constants are those of the package ``proj_pkg``.

Every figure marked "estimate" has not yet been measured. Each will be replaced by the figure of a named run.

Operation
---------

An event arrives as one frame on the four cycle-aligned lanes, with up to four tracks a cycle and at most 128 tracks in all (Interface, section Framing). Each lane registers its words at the die's west edge. For every track it reads one entry of its phi map and one of its eta map, and forms the track's impact point, its two window half-widths and its pT key (Interface, section Projection). The four projected tracks of one input cycle leave the spine together as one bus word, with the frame's framing, and reach every tile in the same order as they came in.

Each enabled tile tests every track's window against its region bounds, presorts the tracks it accepts in one cycle and merges them into its live list of ``LIST_DEPTH`` entries (Interface, sections Window test and Sort order and list). At the frame's end the finished list moves to the output buffer, or waits up to ``HOLD_MAX`` (4) cycles in the live list while the link finishes the previous list, and the live list then starts empty for the next frame. The buffer sends the list on the tile's link as ``LIST_DEPTH`` words, the first of them 10 to 14 cycles after the event's last track in columns 0 to 3 and 11 to 15 cycles after it in columns 4 to 7. Every enabled tile sends one list for every event, also when its list is empty.

You configure the block with packets on lane 0 outside frames. They write map entries, the region registers of a tile, and the tile enable mask (Interface, section Configuration word). A packet takes effect for exactly the tracks and frames that follow it at the pins (section Configuration slots).

Inputs that break the contract of the Interface are dropped or cut and flagged in ``stat_err``. None of them hangs the block or changes a later event (Interface, section Frame state machine).

Readings and decisions
----------------------

The Requirements leave some behaviour open. The project reads them as follows, and the bench run named with each item tests it.

1. "Events arrive at least 32 cycles apart" (Requirements, item 1) is read as a bound on starts. Successive frames start at least ``MIN_START_GAP`` (32) cycles apart. Their ends must also be at least ``MIN_END_GAP`` (``LIST_DEPTH`` - ``HOLD_MAX``, 18) cycles apart, and the ends of frames two apart at least ``LIST_DEPTH`` + ``MIN_END_GAP`` (40) cycles apart, because a tile can load a new list only when its link has sent the previous one, and a list may wait for that at most ``HOLD_MAX`` cycles within the latency bound (section Pipeline and latency). A shorter event that follows a long one can break these rules. The tile that is still sending then drops the new list, and SPACING is set (Interface, section Timing of a list). Runs sparse (with the design review's case, Design review R2) and errors, and the tile run droplist.
2. "Between events" (Requirements, item 1) includes the time from reset to the first event. Configuration packets are accepted from the first cycle taken after reset, before the first ``sof``, so you can configure the block before any event. Unflagged words are still discarded until the first ``sof``. Run config.
3. The top masks each tile's ``bus_valid``, ``bus_sof`` and ``bus_eof`` with the tile's bit of the enable mask sampled at the frame's ``sof``. A disabled tile therefore never sees a frame, even while it finishes its last list or takes a configuration cycle, and a change of the mask takes effect at the next frame. Region writes reach every tile, enabled or not, so you can write a tile's bounds before you enable it. Run config.
4. The enable mask resets to all ones and every region register to zero. After reset and the map and bound writes, every tile sends lists without an enable packet. Runs reset and config.
5. Idle (Requirements, item 5, "no tracks and static configuration") covers two cases: empty events every 32 cycles, and no frames at all. The idle power target holds in both. Run idle.
6. Latency is counted from the pin cycle of an event's last valid track, or of its ``eof`` for an empty event or one whose ``eof`` cycle carries no track, to the cycle of the list's first word. Since ``eof`` marks the last track, a sparse event waits for no empty cycles. Every run checks the latency of every list on every link against 15 cycles.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Unit
     - Instances
     - Function
   * - ``lane_in``
     - 4 (top)
     - Input register at the west edge, with no logic between pin and register. Framing check and the configuration split on lane 0.
   * - ``map_ram``
     - 8 (top)
     - Wrapper of one ``fakeram7_256x32``, instances ``u_map_phi_L`` and ``u_map_eta_L``. One access a cycle. ``ce_in`` is set only for a taken track on its lane or a map write to it, and never while the top's internal reset is active.
   * - ``lane_proj``
     - 4 (top)
     - Interpolation products, sums, phi wrap, eta saturation, half-widths and pT key. Delivers its lane's slot to bus stage B0.
   * - ``cfg_dec``
     - 1 (top)
     - Decodes packets into map writes, enable mask writes and bus configuration cycles (``bus_cfg``).
   * - ``evt_ctrl``
     - 1 (top)
     - Frame state machine, ``stat_err``, the enable mask sampled at each ``sof``, and the root clock gate enables of the sixteen tiles.
   * - ``bus_pipe``
     - 1 (top)
     - Bus stage B0 after the lanes, feeding tile columns 0 to 3 and stage B1. Stage B1 at mid-spine, feeding columns 4 to 7. Each stage carries data, ``bus_cfg``, the per-tile masked framing, the tiles' clock enables and the tiles' reset.
   * - ``clk_gate``
     - 16 (top)
     - Root clock gate of one tile, a wrapper of ``ICGx*_ASAP7_75t_R`` with ``SE`` = ``scan_en``, in the spine beside the tile's clock pin, with its enable flop beside it.
   * - reset synchroniser
     - 1 (top)
     - Wrapper of two flops that synchronise ``rst_n`` to ``clk``.
   * - ``tile_in``
     - 16 (tile)
     - Bus input register at the tile's spine edge. Captures region packets addressed to ``tile_id``.
   * - ``win_test``
     - 16 (tile)
     - Four window tests against the region bounds with overlap.
   * - ``presort``
     - 16 (tile)
     - Sort of up to four accepted tracks of one cycle.
   * - ``list_ins``
     - 16 (tile)
     - Live list of ``LIST_DEPTH`` entries with up to four insertions a cycle, in one cycle.
   * - ``out_buf``
     - 16 (tile)
     - Output buffer, loaded with the finished list at ``bus_eof`` or up to ``HOLD_MAX`` cycles later, shifting one word a cycle into the link register at the tile's outer edge. It decides whether a finished list is loaded, held or dropped.

Tile T lies in column T mod 8 (``COLUMNS``). Tiles 0 to 7 form the north row and tiles 8 to 15 the south row.

Pipeline and latency
--------------------

The table gives the edge at which each register captures a word that is at the top's input pins in cycle *c*. A register captured at edge *e* holds the word in cycle *e*. The top's stages are the same for every tile. From the tile input register on, columns 0 to 3 are one cycle ahead of columns 4 to 7.

.. list-table::
   :header-rows: 1
   :widths: 10 10 42 14 24

   * - Columns 0-3
     - Columns 4-7
     - Register
     - Unit
     - Configuration packet
   * - *c* + 1
     - *c* + 1
     - Lane input (valid, ``sof``, ``eof``, data). ``evt_ctrl`` runs the frame state machine on it during cycle *c* + 1.
     - ``lane_in``
     - captured like a track
   * - *c* + 2
     - *c* + 2
     - SRAM address, ``ce_in`` and ``we_in`` of both maps. Track fields and frame information. ``stat_err``. Enable mask.
     - ``map_ram``, ``lane_proj``, ``evt_ctrl``
     - map write, enable mask write, region packet register on lane 0
   * - *c* + 3
     - *c* + 3
     - Map entries, the SRAM output registered
     - ``lane_proj``
     -
   * - *c* + 4
     - *c* + 4
     - Interpolation products
     - ``lane_proj``
     -
   * - *c* + 5
     - *c* + 5
     - Bus stage B0 (slots, ``bus_cfg``, framing masked for columns 0-3)
     - ``lane_proj``, ``bus_pipe``
     - bus configuration cycle
   * - 
     - *c* + 6
     - Bus stage B1 (copy of B0, framing masked for columns 4-7)
     - ``bus_pipe``
     -
   * - *c* + 6
     - *c* + 7
     - Tile input register
     - ``tile_in``
     - captured by every tile
   * - *c* + 7
     - *c* + 8
     - Accept flags and the slot fields needed later
     - ``win_test``
     - region register write in the addressed tile
   * - *c* + 8
     - *c* + 9
     - Presorted entries
     - ``presort``
     -
   * - *c* + 9
     - *c* + 10
     - Live list. At ``bus_eof``, the merged list goes to the output buffer, or stays in the live list for its hold, and the live list then becomes empty.
     - ``list_ins``, ``out_buf``
     -
   * - *c* + 10
     - *c* + 11
     - Link register, first word of the list (*w* edges later after a hold of *w*), then one word a cycle
     - ``out_buf``
     -

The pT key may be formed at any lane stage, but the slot is complete in B0. The link register drives its port through a port buffer only.

**Latency.** Let *e* be the pin cycle of an event's last track. The link register captures the list's first word at edge *e* + 10 + *w* in columns 0 to 3 and at edge *e* + 11 + *w* in columns 4 to 7, and the word is at the link pins in that cycle. The hold *w* is 0 unless the link is still sending the previous list (see List hold below). The latency is 10 or 11 cycles without a hold, and ``FAR_LATENCY`` (11) is that of columns 4 to 7. The reserve up to the bound of ``LATENCY_MAX`` (15) cycles (Requirements, item 5) is spent on the hold, ``HOLD_MAX`` = ``LATENCY_MAX`` - ``FAR_LATENCY`` = 4 cycles, so the latency is at most 14 cycles in columns 0 to 3 and 15 in columns 4 to 7. A stage added in the spine moves every tile alike, raises ``FAR_LATENCY`` by one, and so lowers ``HOLD_MAX`` and raises ``MIN_END_GAP`` by one.

**Throughput.** The latency does not depend on the size of an event. Without a hold, the first words of successive lists on a link are as far apart as the ends of their events, and a held list follows the previous one without a gap. With events every 32 cycles, a link sends ``LIST_DEPTH`` words in every 32 cycles, 22 of 32 cycles at ``LIST_DEPTH`` = 22.

**List hold.** The output buffer may load a finished list at edge *E* only if the link register has no word left to send after *E*, that is, if it is idle or captures the previous list's last word at *E*. A list is finished at edge *F* = *b* + 4, where *b* is the cycle of its ``bus_eof`` at the tile. Let *L* be the first edge at or after *F* at which the buffer may load it.

- If *L* - *F* <= ``HOLD_MAX``, the list is held. It stays in the live list registers until *L*, and the live list is not cleared and takes no merges meanwhile. The list is loaded at *L*, the live list empties at *L*, and the first link word follows at *L* + 1.
- If *L* - *F* > ``HOLD_MAX``, the list is dropped, as in a tile that does not wait. The live list empties at *F*, so the next frame starts clean.

**End spacing.** A list loaded at edge *L* leaves its last word in the link register at edge *L* + ``LIST_DEPTH``. For lists *n* - 1 and *n* of one tile, ends *e* and holds *w* at the pins, the hold is therefore *w_n* = max(0, *w_n-1* + ``LIST_DEPTH`` - (*e_n* - *e_n-1*)) (Interface, section Timing of a list). Over a run of lists sent back to back, *w_n* is at most *k* ``LIST_DEPTH`` - (*e_n* - *e_n-k*) for the list *k* frames before. Ends at least ``MIN_END_GAP`` = ``LIST_DEPTH`` - ``HOLD_MAX`` apart keep *w* <= ``HOLD_MAX`` after a list without a hold (*k* = 1), and ends two frames apart at least ``LIST_DEPTH`` + ``MIN_END_GAP`` apart keep it after a held list (*k* = 2). Three frames apart, the start rule alone keeps the ends 3 x 32 - 31 = 65 cycles apart, more than 3 ``LIST_DEPTH`` - ``HOLD_MAX`` = 62. These are the rules on frame ends of the Interface (section Framing). For example, after a frame of 32 cycles, frames of 18 and 4 cycles that start 32 and 64 cycles after it end 18 cycles apart twice. The second list is held 4 cycles, and the third would wait 8 and is dropped, so the ends two frames apart (36 cycles) break the second rule and set SPACING.

**No track meets a held list.** Let list *B* of *len_B* frame cycles be held *w* cycles, waiting for *k* earlier lists. Each frame starts at least 32 cycles after the one before it and ends at most 31 cycles after its start, so *e_B* - *e_B-k* >= 32 *k* + *len_B* - 32 and *w* <= *k* ``LIST_DEPTH`` - (*e_B* - *e_B-k*) <= ``LIST_DEPTH`` - *len_B* - (*k* - 1)(32 - ``LIST_DEPTH``) <= ``LIST_DEPTH`` - *len_B*. The next frame starts at least 32 cycles after *B*'s start, which is at least 33 - *len_B* cycles after *B*'s end, and its first track or framing bit reaches the list stage that many edges after *F*. Since 33 - *len_B* > ``LIST_DEPTH`` - *len_B* >= *w*, it comes at least 33 - ``LIST_DEPTH`` = 11 edges after the load, whatever the enable masks and the frame ends. An assertion in ``list_ins`` checks that no accepted track, ``sof`` or ``eof`` reaches the list stage while a list is held.

Configuration slots
-------------------

A packet occupies one pin cycle on lane 0 outside a frame. Since every lane frames alike, no lane carries a track in that cycle. The packet then travels down lane 0's pipeline one stage for each track stage, in the slot that its pin cycle gives it, and acts at the stage that owns the resource it writes (see the table above).

- A map write reaches its SRAM at edge *c* + 2, the edge at which a track of cycle *c* would read it. A track of cycle *c* - 1 reads at edge *c* + 1, before the write, and a track of cycle *c* + 1 reads at edge *c* + 3, after it. A read and a write therefore never meet at one SRAM edge, and the single port needs no arbitration.
- The enable mask is written at edge *c* + 2. A ``sof`` at the pins in cycle *c* + 1 is judged during cycle *c* + 2 and samples the new mask. A ``sof`` of cycle *c* - 1 or earlier samples the old one.
- A region write leaves B0 at edge *c* + 5 as a bus configuration cycle, between the bus words of the cycles before and after it. The addressed tile captures it with its input register and writes the register at the next edge, when the bus word of pin cycle *c* + 1 is captured. That word is the first one tested against the new bounds.

A packet therefore applies exactly to the tracks and frames that follow it at the pins, and to none before it. This holds for packets right after an ``eof`` and right before a ``sof``. The config run sends packets in both positions and uses the written entries at once.

Clock gating
------------

The clock is gated at two levels to meet the idle power target (Requirements, item 5). At idle the clock tree dominates the power, so a tile must stop its tree when it has nothing to do, and an empty frame must clock only the few registers that send its zero words (Design review, DR8).

Root gates
~~~~~~~~~~

Each tile's clock passes one root gate in the spine, beside the tile's clock pin. The gate of tile T passes edge *E* when its enable flop holds 1 in cycle *E* - 1. With *b_s* and *b_e* the cycles of ``bus_sof`` and ``bus_eof`` at tile T's pins, and *b_c* the cycle of a ``bus_cfg`` cycle there, the gate passes these edges and no others:

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Rule
     - Edges passed
     - Reason
   * - 1
     - *b_s* + 1 to *b_e* + 4 + *w*, for every frame enabled for T
     - input, accept, presort, the hold and the list and buffer load
   * - 2
     - *b_e* + 5 + *w* to *b_e* + 5 + *w* + ``LIST_DEPTH``, when T sends that list
     - ``LIST_DEPTH`` link words, then one edge that clears the link register
   * - 3
     - *b_c* + 1 and *b_c* + 2, for every configuration cycle, in every tile
     - capture and region register write
   * - 4
     - every edge at which the tile's ``rst_n`` is low, one edge more, and every edge of the top's reset
     - the tile's reset is synchronous
   * - 5
     - every edge while ``scan_en`` = 1, through the gate's ``SE`` pin
     - scan shift

Here *w* is the tile's hold of that list, 0 for a list that is dropped or loaded at once. The window of a sent list therefore runs through its hold and its sending, and that of a dropped list ends at *b_e* + 4. The windows are formed from package constants (``TILE_LIST_STAGE``, ``TILE_LINK_STAGE``, ``LIST_DEPTH``, ``HOLD_MAX``). ``evt_ctrl`` computes each enable one stage ahead, and ``bus_pipe`` re-times it along the spine with the bus, so the last flop before each gate stands beside it. An assertion in ``proj_top`` checks that ``lnkT_valid`` is low whenever tile T's gate is closed.

``evt_ctrl`` mirrors each tile's decision to hold or drop a list from the frame ends at the pins, which arrive at every tile of a column with the same delay. At each taken frame end it keeps, for each tile, whether the tile is sending the list and its hold *w*, for the last two lists. A tile that sent the last list, which ended ``since_eof`` cycles before, needs *w* = max(0, ``LIST_DEPTH`` + *w_last* - ``since_eof``) for the new one, and holds it if it is enabled and *w* <= ``HOLD_MAX``. A tile that did not send the last list needs *w* = 0, because ends two frames apart are at least 33 cycles apart, more than the ``LIST_DEPTH`` + ``HOLD_MAX`` = 26 cycles for which a list can keep the link busy after its frame's end. The reference model checks this plan against the hold and drop of every list that each tile model finishes, in every run.

For an empty event without a hold, rules 1 and 2 open the gate for 4 + ``LIST_DEPTH`` + 1 edges, 27 of every 32 at ``LIST_DEPTH`` = 22. At full load the windows of successive frames overlap and the gates stay open.

Stage gates
~~~~~~~~~~~

Inside the tile, every register bank with an enable is gated by an ICG that synthesis inserts (Yosys ``clockgate`` with ``ICGx*_ASAP7_75t_R``). The tile's RTL holds no gate cell. The gates sit high in the tile's clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bank
     - Clocked when
   * - Input data register (256 bits)
     - a ``bus_valid`` bit or ``bus_cfg`` is set
   * - Window test, presort and list data
     - valid or accepted tracks are present
   * - Output buffer data
     - a list with entries is loaded, or the buffer shifts while entries remain
   * - Valid and framing bits, link register, word counter
     - every edge that the root gate passes

An empty frame therefore clocks only the link register, its word counter, the valid and framing bits and the clock pins of the gates. The link register makes each empty entry an all-zero word from the entry's valid bit, so the buffer's data is not clocked for empty entries. The top gates its own register banks in the same way, so a lane's datapath is clocked only for taken tracks and packets.

Yosys cannot connect the ``SE`` pin of the gates it inserts to ``scan_en``, and ties it low. The scan insertion step connects each of these pins to ``scan_en``. A gate left tied would stop its flops in shift and break the chain, which the scan shift simulation through every chain would show.

Idle power
~~~~~~~~~~

At idle with empty events, each enabled tile's root gate opens for its zero words while its stage gates stay closed. The top's tree to the root gates, ``evt_ctrl`` and the framing flops keep toggling. With no frames, every root gate stays closed. The ratio of standard-cell power at idle to that at full load (SRAMs excluded) is measured flat, top and sixteen tiles, at SS on the final netlists with extracted parasitics, by the project's power script. Each power is taken over a window of the bench that holds no reset or configuration packet, nor the edges at which one still acts in the tiles. Full load is a window of sustained events of 128 tracks every 32 cycles in the workload run, after the first three events. Idle has two windows in the idle run, one of empty events every 32 cycles and one with no frames, both after the region writes. The target of at most 15% applies to both (Requirements, item 5). With root gates alone the ratio was estimated at 20% (Design review, DR8). The stage gates remove most of each tile's clocked load at idle, and the remaining share depends on the top's tree as built, so no closer estimate is given.

Reset
-----

The block has one clock domain, and ``rst_n`` resets all of it. No flop has an asynchronous reset. ``rst_n`` passes a two-flop synchroniser into the top's internal reset, which is active high and synchronous. A B0-stage flop re-times it for the tiles of columns 0 to 3, and a B1-stage flop for columns 4 to 7, so each tile's reset moves with the bus words it receives.

If ``rst_n`` is low at the pins in cycles *a* to *d* - 1, the registers are reset at these edges:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers
     - ``rst_n`` seen low in cycles
     - Reset at edges
   * - Top (internal reset)
     - *a* + 2 to *d* + 1
     - *a* + 3 to *d* + 2
   * - Tiles of columns 0-3 (tile ``rst_n``)
     - *a* + 3 to *d* + 2
     - *a* + 4 to *d* + 3
   * - Tiles of columns 4-7 (tile ``rst_n``)
     - *a* + 4 to *d* + 3
     - *a* + 5 to *d* + 4

A reset does the following:

- It clears every valid and control bit of the lanes, the bus stages and the tiles. Datapath registers have no reset.
- It returns the frame state machine to its reset state, clears ``stat_err``, writes all ones to the enable mask and zero to every region register.
- It drops every frame, list and packet in flight. Map writes already made stay in the SRAMs, which are not reset.
- ``stat_err`` reads zero from cycle *a* + 3. A tile's link reads all zero, data included, from the first edge at which the tile is reset until its next list. A list that the tile was sending ends there without ``lnk_eof``.

No port accepts a transfer while the logic behind it is in reset:

- Lanes. Words at the pins in cycles *d* and *d* + 1 are captured at edges *d* + 1 and *d* + 2, while the top's reset is active, and are discarded. The first word taken is that of cycle *d* + 2 (Interface, section Reset), captured at edge *d* + 3, after the top's last reset edge. It may be a packet or a ``sof``.
- SRAMs. ``ce_in`` is low while the internal reset is active, so no map is read or written during reset.
- Tiles. Because each tile's reset is re-timed with the bus, ``bus_valid``, ``bus_sof``, ``bus_eof`` and ``bus_cfg`` at a tile's pins are 0 in every cycle in which its ``rst_n`` is low. The first word taken after reset reaches columns 0 to 3 at edge *d* + 8 and columns 4 to 7 at edge *d* + 9, after their last reset edges.

``proj_tile`` alone takes ``rst_n`` as a synchronous input. If it is low in cycle *x*, the tile's control registers are reset at edge *x* + 1. The top keeps each tile's root gate open throughout the tile's reset (rule 4 above).

The reset run resets the block at idle, in mid-frame and in mid-list. After one reset it sends a packet in cycle *d* + 2, the first cycle taken, and after another a ``sof``. The tile bench does the same at the tile's pins. A four-state simulation checks that no control output is unknown after reset.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Mode
     - ``scan_en``
     - Clock and use
   * - ``func``
     - 0
     - 941 ps. Normal operation, and the capture cycles of scan test.
   * - ``shift``
     - 1
     - 10 ns (100 MHz). Every clock gate is open through its ``SE`` pin and every chain shifts.

Every flop is a scan flop. The scan flops of ASAP7 (``SDFHx*``) have no asynchronous reset and only an inverting output ``QN``, so every flop in a chain inverts the shifted bit. The scan shift simulation and the test patterns take each chain's inversion parity from the scan insertion report.

The block has 34 chains (``SCAN_PORTS``), each of at most 3,000 flops:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Chains
     - Flops
     - Ports
   * - 2 in each tile (2T, 2T + 1)
     - a tile's flops, about 2,300 at ``LIST_DEPTH`` 16 and 3,100 at 24 (estimate), so at most about 1,550 a chain
     - tile pins on the outer edge, top ports on the die edge beside tile T
   * - 2 in the top (32, 33)
     - the top's flops, about 2,300 (estimate), so about 1,150 a chain
     - top ports on the west edge

Each chain keeps the flops behind one clock gate together. Where a chain passes from one clock branch to another, a lock-up latch (``DLLx1_ASAP7_75t_R``, open while the launching branch's clock is low) is inserted, so skew between the branches cannot break hold in shift. These latches are listed as intended for the structure check. A tile chain stays inside its tile, so no chain crosses from a tile's tree to the top's.

The map SRAMs are not on any chain. In shift their inputs toggle with the shifted data, so their contents are undefined after a scan operation. After scan test you must reset the block and send the whole configuration again.

The longest chain, about 1,550 flops at ``LIST_DEPTH`` 24 (estimate), shifts in 16 us at 100 MHz.

Floorplan
---------

The floorplan follows the data flow. Tracks enter at the west end of a central spine, the spine carries the bus east, and two rows of eight tiles face it from the north and the south (Requirements, item 6).

Die and rows
~~~~~~~~~~~~

The sizes below are those of the built floorplan: the tile of run tile-route-4 and the top floorplan of run top-route-3 (``reports/floorplan.txt`` and ``2_floorplan.odb`` of each level). Coordinates are from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - Built
     - Derivation
   * - Tile
     - 80.244 x 80.730 um
     - section Sizes and margins
   * - Row of tiles
     - 717.444 um long, x = 12.528 to 729.972 um
     - 8 x 80.244 um and 7 channels of 10.476 to 10.908 um. Tile origins snap to 0.432 um, the common pitch of M5 tracks and sites.
   * - Spine
     - rows 59.94 um tall, y = 94.230 to 154.170 um, across the core's 729.972 um
     - SRAM height of 42 um plus rows on both sides
   * - Lane groups
     - four of 58.260 um, x = 11.340 to 244.380 um. SRAM pairs 17.324 um wide and 40.942 um apart.
     - section Spine
   * - Port-buffer bands
     - 10.26 um deep
     - on the north, south and west edges
   * - Gap between a tile row and the spine
     - 1.08 um
     - at most 2 um
   * - Die
     - 732.132 x 248.400 um (181,862 um2). Core from (1.080, 1.080) to (731.052, 247.320) um.
     - Height, south to north: margin 1.08, band 10.26, gap 1.08, tile 80.73, gap 1.08, spine 59.94, gap 1.08, tile 80.73, gap 1.08, band 10.26 and margin 1.08 um. Width: the first tile at 12.528 um (margin, band and gap of 12.42 um, snapped up to 0.432 um), the 717.444 um row, gap 1.08 and margin 1.08 um.

Tiles of the north row are placed R0, with their bus pins on their south edge. Tiles of the south row are placed MX, so their bus pins also face the spine and their link pins face the die's outer edge. Tile rows abut the spine with a gap of at most 2 um. Channels between tiles are at most 12 um (Requirements, item 5). No signal crosses a channel, since every tile takes its bus on the spine edge and drives its link out of its outer edge.

Spine
~~~~~

From the west, the spine holds the four lane groups, then ``cfg_dec``, ``evt_ctrl`` and bus stage B0, then bus stage B1 at mid-spine, and the repeaters and root gates along its length.

- The lane input registers stand at the west edge, beside the port-buffer band.
- A lane's two SRAMs stand back to back with their pin edges facing outward (each ``fakeram7_256x32`` has all its signal pins on one long edge, on M4). The lane's phi logic lies beside the phi map and its eta logic beside the eta map. Each pin edge has at least 5 um of channel for hold buffers.
- Neighbouring SRAM pairs are at least 40 um apart, edge to edge. A pair is 16.7 um wide, so pair centres are at least 57 um apart. No bump of a rail, on its 50 um pitch, then lies within half a pitch of two pairs, and no bump carries two pairs' 6 mW. The SRAMs and gaps take 4 x 16.7 + 3 x 40 = 187 um, and the west part of the spine, with the outer lane logic, about 230 um (estimate).
- The SRAMs block M1 to M4 only. Bus wires and the grid's straps pass over them on M5 to M7.
- Each root gate and its enable flop stand at the spine's edge, opposite the middle of their tile's spine edge, where the tile's ``clk`` pin is.
- ``tile_id`` of each tile is tied by cells in the spine beside the tile.

Pins
~~~~

Tile pins are on M5, the vertical layer, since every tile pin is on a horizontal edge.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Edge
     - Pins
     - Count
   * - Tile, spine edge
     - ``bus_valid``, ``bus_sof``, ``bus_eof``, ``bus_cfg``, ``bus_data``, ``clk`` (at the middle), ``rst_n``, ``tile_id``, ``scan_en``
     - 270
   * - Tile, outer edge
     - ``lnk_valid``, ``lnk_sof``, ``lnk_eof``, ``lnk_data``, ``scan_in``, ``scan_out``
     - 71
   * - Top, west
     - ``trkL_*``, ``clk``, ``rst_n``, ``stat_err``, ``scan_en``, ``scan_in`` and ``scan_out`` 32 and 33
     - 279
   * - Top, north
     - for tiles 0 to 7, ``lnkT_*`` and scan chains 2T and 2T + 1, each within tile T's column
     - 568
   * - Top, south
     - the same for tiles 8 to 15
     - 568

The 270 pins of a tile's spine edge, at one pin every fourth M5 track (0.192 um), need 52 um. The built tile spreads them over 77.9 um of its 80.244 um edge, from x = 1.212 to 79.068 um (tile-route-4). Top pins lie on a layer whose direction crosses their edge, horizontal on the west edge and vertical on the north and south edges. The east edge has no pins.

Port-buffer bands
~~~~~~~~~~~~~~~~~

Every top port has a buffer in a powered, tapped band of rows about 10 um deep along the north, south and west edges, and a tile pin never meets a port directly (Design review, DR9). The north and south bands each hold 568 port buffers, the west band 279 port buffers and the hold delay of the lane inputs (section Sizes and margins).

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Layers
   * - Tile
     - M1 to M5. Pins and supply straps on M5.
   * - Top
     - M1 to M7 for signals. The bus runs east on M6 and M4 and drops to each tile's pins on M5 and M7.
   * - Power
     - M8 and M9 carry only the power mesh.

Clock plan
----------

``clk`` enters at the middle of the west edge, passes its port buffer and feeds the top's clock tree along the spine. The tree has two kinds of sinks. The top's own flops are one. The sixteen root gates are the other, and each drives its tile's ``clk`` pin, behind which the tile's own tree reaches the tile's flops.

The tree is balanced so that the tiles' internal flops and the top's flops on bus and port paths arrive together. The arrival of a tile's flops is the latency to the tile's ``clk`` pin plus the tile's own insertion delay, taken from the tile's timing views. Every such arrival lies within 5% of the period (47 ps) of the mean arrival at the port registers. The port registers are the lane input registers in the top and the link registers inside the tiles, so the balance must include the tiles. The sign-off of the top counts only the top's own registers, so the project's skew script checks the flat figure. The root gates are reached earlier than the top's flops by the gate's delay and the tile's insertion delay.

The root gates are the hazard. A gate sits ahead of the tile's tree, so its clock arrives early, and an enable from an ordinary flop of the top would lose the tile's insertion delay from its cycle. The enables are therefore computed one stage ahead, and each gate's last enable flop stands beside the gate on the gate's own early branch. Its path from the bus stage is a repeated wire with no logic, and its path to the gate is local.

In ``shift`` the same tree runs at 10 ns. All gates are open, and lock-up latches cover the changes of branch along the chains (section Modes and scan).

As built
~~~~~~~~

The top's tree of commit 7a55434 (``flow/top/cts.tcl``, ``flow/top/clock_balance.tcl``, ``flow/top/grt.tcl``, ``flow/top/clock_eco.tcl``), built in run top-route-4, has these levels, from the port buffer:

1. The root gates' tree: an H-tree of BUFx12 along the spine's middle, repeated at most 100 um apart, from a driver beside the port buffer to the spine's middle and out to each of the eight columns; at each column's tap, the two root gates (ICGx4) of the column's tiles. The path to a tile pin runs about 690 um.
2. The tile's own tree behind its ``clk`` pin: 298.2 / 210.9 / 160.3 ps at SS / TT / FF, the middle of its clock-tree arcs (tile-route-5's views).
3. Column registers: the valid, framing and reset flops of each column's two tiles and the enable flops of its root gates hang on the column's tap through one BUFx12 per cluster and a chain that brings them to the tiles' flops. They share the tiles' path up to the tap and differ from it only in cells.
4. The register tree: the tree builder's tree of the top's other flops and gates below the port buffer, built without the builder's latency balancing between gates and registers, without double-spaced nets and dummy loads, of BUFx8 (BUFx12 at its root); each branch padded to its latest sibling, and the whole moved by whole cells so that the bus-stage registers' mean stands 20 ps before the tiles' flops, leaning to hold at FF. Each of its leaf buffers that stood more than 10 um from the middle of its flops is moved there after the tree is built.
5. The port registers' branch: the registers on port paths (the lane input registers, the error flags, the reset synchroniser's first flop and the ends of the top's own chains) on a balanced binary tree of their own, built by bisection: BUFx12 nodes and BUFx8 leaves of at most 20 registers, under one BUFx12 at their middle. Its aim is 15 ps before the mean of all the top's registers. The branch hangs on the register tree at an ungated node above the leaves within 150 um of its buffer, if one reaches the aim with no less than 50 ps of the branch's own delay to spare at SS, counting a BUFx4 repeater every 50 um of the wire from the node; otherwise it hangs behind the register tree's root chain, as in top-route-11, where the nearest such nodes stand 117 to 145 um from the buffer at the west edge. A chain of BUFx4 at its buffer covers the rest: 22 cells in top-route-11 (27 and a BUFx8, 842 ps at SS, up to top-route-10). An unrepeated wire of 144 um from a node took as long at FF as at SS, and the track inputs missed hold at FF by 57 ps behind it (first attempt of top-route-11).
6. Each map SRAM on a BUFx8 of its own beside the nearest leaf buffer of the register tree, never beside a column register's buffer or on the port registers' branch.

The delays are chains. A chain that drives flops or several pins ends in a BUFx8; inside it, and in a chain that drives one pin of a tree cell, the siblings' chains are HB1xp67 (BUFx2 up to top-route-11; HB1xp67 takes the same delay at half the power) and the chains that align one structure to another (the lanes, the columns, the root) are BUFx4, which grow with the corner as the tiles' tree does (``flow/top/settings.tcl``). The tree stage balances on placement estimates, global routing again on global routes (the root, the lanes and the columns), and the ECO stage on extracted wires: it splits leaves whose flops spread or whose clock slew is over, lifts late nodes of the lanes' branch, balances a column's two tiles by a chain at the earlier root gate's clock pin, brings each column to the latest by a chain that stands at its tap's driver and ends in a BUFx8 that drives the tap's wire, and moves the register tree by whole cells and the lanes by whole BUFx4 and one HB1xp67 more or not, whose delay lies between two whole counts. A leaf whose port or bus-stage registers lie outside their window moves by a chain at its driver or by cells taken out of the chain that feeds it alone; a register still late after that, whose leaf has no chain of its own (a leaf that the split made), takes cells out of the first chain above it, at most two buffers up, by the count that leaves every register below that chain inside its window (commit 3a426c5; in top-route-17 it took two HB1xp67 above the split leaf of ``u_bus_pipe.b0_cfg_q_reg``). The flow measures every arrival midway between its early and late figure, as sign-off's port-budget reference and the project's clock report do, and places a tile's flops at its clock pin's arrival plus the tile's own insertion delay from its view with the flat design's gap from it (11.4 ps at SS, -2.4 ps at TT, -2.1 ps at FF on top-route-10).

The figures of the built tree, on extracted wires, are those of the project's clock report in the run record of the top's closure.

This departs from the plan above in four points. The root gates' enable flops are clocked with the tiles' flops from the column tap, not on the gate's early branch: on the early branch their inputs, which come across the spine through logic, would lose the gate's delay and the tile's insertion. No lock-up latch is built: the level has one clock and one tree, and hold buffers on the shift paths stand in. The tiles are clocked through a balanced H-tree, whose length from the west edge sets the insertion delay; a trunk along the spine with taps per column would shorten the common path and was not tried. The bus-stage registers lead the tiles' flops by 20 ps on purpose: the tile's view times its bus pins with a sharp edge, and the top's repeaters, each shared by four tiles, give them edges of 140 to 314 ps at SS, under which the tile's port buffer is slower than the view says.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - Tile
     - M1 and M2 rails along the rows, and M5 straps, which are the tile's supply pins.
   * - Top
     - Rails and M5 straps in the spine and the port-buffer bands. M5 straps cross each SRAM's M4 supply stripes. M6 and M7 straps over the spine and the tiles, with via arrays at every joint to a tile's M5 straps, and the M6 straps kept off the bus corridor. An M8 and M9 mesh over the whole die. Via arrays use the cut pitches that the kit's rules accept.

Static IR drop must stay within 3% per rail (Requirements, item 5), 18.9 mV at 0.63 V. The drops of the two levels add, so the limit is shared out.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Share
     - Path
   * - Tile
     - 0.6% (3.8 mV)
     - from the tile's M5 straps to its cells, across the 80.244 x 80.730 um tile with one tile's current
   * - Top
     - 2.4% (15.1 mV)
     - from the bumps through M9 to M5 to the tile pins, the SRAMs and the top's cells, carrying the current of every tile and SRAM

Each level's sign-off configuration tightens its drop limit to its share. The project's script adds the worst figure of each level for each rail and checks the sum against 3%.

The drop is judged with feed points at a flip-chip bump array over the die. Each rail's bumps lie on a 50 um pitch, checkerboarded with the other rail's, and each bump is fed as a 16 um pad on the M9 straps under it. This feed is an assumption of the project, because the ASIC's bump map is not given. The die holds about 80 bumps of each rail (estimate). Each SRAM is taken as 3 mW (Requirements, item 5), 4.8 mA at 0.63 V. Eight SRAMs side by side would have put 24 mW into about 110 x 42 um, with an estimated drop of 4 to 8% (Design review, DR6), which is why the pairs are spread out. The first top floorplan is run through the sign-off IR check with these feeds before RTL freeze.

Vt plan
-------

Flops, clock gates and clock buffers are RVT. Synthesis and repair may use LVT and SLVT. After closure, cells with slack are swapped toward RVT until every tile and the top have SLVT at most 25% and RVT at least 35% of their cells (Requirements, item 5), with no loss of setup or hold at SS or FF. Leakage is recorded at TT and SS before and after the swap (Requirements, item 7).

The insertion loop of ``list_ins`` keeps the SLVT it needs. Its comparators and slot multiplexers are estimated at 7,000 cells, about 30% of the tile, so not all of the loop can be SLVT. Only the cells on its critical paths are. At 24,000 cells a tile may have at most 6,000 SLVT cells and needs at least 8,400 RVT cells. Its 2,300 flops (estimate) and the clock tree are already RVT.

Sizes and margins
-----------------

Tile size and outline
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Plan, ``LIST_DEPTH`` = 16 (estimate)
     - Built, ``LIST_DEPTH`` = 22
   * - Bus input register
     - 263 flops
     - 256 flops
   * - Window test and presort stages
     - 370 flops
     - 378 flops
   * - Live list, entries of 48 bits (``ENTRY_W``)
     - 768 flops
     - 1,056 flops
   * - Output buffer, entries of 48 bits
     - 768 flops
     - 1,056 flops
   * - Link register, word counter, region registers, control
     - 160 flops
     - 172 flops
   * - Tile total
     - about 2,300 flops, 16,000 to 24,000 cells
     - 2,918 flops; 25,261 cells after synthesis, 26,555 routed

The built figures are those of run tile-route-4 (``reports/scan_chains.txt``, ``synth_stat.txt`` and ``final_summary.txt``). Cell counts leave out taps and fill.

The outline is the placed, scan-inserted standard-cell area (taps included, filler excluded) over 0.52. The plan put that area at about 3,700 um2, hence an outline of about 85 x 85 um (estimate). The floorplan stage sizes the tile from its own synthesis. In tile-route-4, 2,796.8 um2 of cells without the mapper's buffers, 212.7 um2 added by the scan flops, 5% of growth through placement and 29.8 um2 of taps give a core of 78.084 x 78.570 um (6,135.1 um2) at 52%. With 1.08 um of margin for the pins' access wires, the outline is 80.244 x 80.730 um (6,478.1 um2). Utilisation reads 52.0% at placement and 56.5% after the clock tree and repairs (tile-route-4). An outline sized from synthesis area alone would read 57 to 59% after scan and placement (Design review, DR7). The project's utilisation script measures the tile's core at placement of the RTL-freeze run and requires 52% +/- 1 point.

List depth
~~~~~~~~~~

``LIST_DEPTH`` is planned at 16. After trial synthesis it is set within 12 to 24 to bring the tile nearest 24,000 cells (Requirements, item 3). Each entry costs 96 flops (list and buffer) with its comparators and slot multiplexer, about 500 cells (estimate), so the range moves the tile by about 4,000 cells either way. The depth also sets ``MIN_END_GAP``, the root gate's sending window and the chain length. At 24 the link is busy 24 of every 32 cycles, the idle window grows to 29 of 32 edges, and a tile chain holds about 1,550 flops. A depth above 32 would drop lists of full events at the minimum spacing, so it is never used.

Top size
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Plan (estimate)
     - Built
   * - Four lanes, lane input to products
     - 1,450 flops, about 10,000 cells
     - 1,315 flops
   * - Bus stages B0 and B1 (slots, masked framing, enables, reset)
     - 640 flops
     - 714 flops
   * - ``evt_ctrl``, ``cfg_dec``, reset synchroniser
     - 230 flops
     - 445 flops
   * - Top total
     - about 2,300 flops, 12,000 to 15,000 cells
     - 2,474 flops; 12,353 cells after synthesis and 16,057 placed (top-route-3), 18,304 routed (top-route-2)

The built flops are those of the scan insertion of run top-route-3 (``reports/scan_chains.txt``), and its placed cells those of ``reports/place_summary.txt``. Cell counts leave out the tiles, the SRAMs, taps and fill. The B0 slot registers (247 flops) sit in ``lane_proj`` and are counted here with the bus stages, which register 247 bus bits each. ``cfg_dec`` holds 211 flops, most of them the 64-bit region word, registered at three stages as it travels with the tracks (section Configuration slots).

Bus fanout and length
~~~~~~~~~~~~~~~~~~~~~

Each of the 257 shared bits of B0 (256 data bits and ``bus_cfg``) drives nine loads, the input pins of the eight tiles of columns 0 to 3 and the B1 flop. Each shared bit of B1 drives the eight tiles of columns 4 to 7. Each masked framing bit drives one tile. Column *k*'s pins are about 52 + 97 *k* um from the west edge (estimate), so a B0 net spans from column 0 to B1 at mid-spine, about 345 um, and a B1 net from mid-spine to column 7, about 340 um, each with drops of up to 30 um to the spine's two edges. On M6, 345 um of wire is about 4 kOhm and 60 fF (from the kit's layer resistance and capacitance), an RC product of 250 ps and a distributed delay of about 100 ps before repeaters (estimate). With repeaters about every 100 um, each stage's net is expected to fit in a fraction of the 941 ps period at SS (estimate, measured at the first top placement). The 263 bus nets, at every second track and split between M4 and M6, take about 13 um and 17 um of the spine's height.

The longest path into B0 runs from lane 0's products, about 200 um west of B0, through the sums, wrap and saturation. It is the spine's most likely critical path, and the latency reserve covers a stage there if the first top placement calls for one.

Timing margins
~~~~~~~~~~~~~~

All figures are at SS for setup and FF for hold, before OCV, with *L* the clock's insertion delay from the ``clk`` pin to the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Margin
   * - Lane input to lane input register
     - The word arrives 470 ps after the edge (Requirements, item 5), so 941 - 470 - 28 = 443 ps plus *L* remain for the port buffer, the hold delay and setup. The minimum input delay is 0, so hold fails by about *L* at FF, and each lane input gets that much delay in the west band.
   * - Link register to ``lnkT`` port
     - The word must reach the port 420 ps before the edge, so 941 - 420 - 28 = 493 ps less *L* remain for the link register's clock-to-output, the tile's outer-edge pin, at most 12 um of wire and the port buffer. The link register stands at the tile's outer edge for this reason. With *L* of 250 ps (estimate) about 240 ps remain.
   * - Map SRAM to map entry register
     - The SRAM's clock-to-output of 218 ps, from its typical view, with the 10% derate of the SRAMs, leaves about 670 ps of the 913 ps for wire and setup.
   * - B0 or B1 to tile input register
     - one cycle of 913 ps (941 ps less 28 ps) for a 345 um repeated net, with the tiles' flops balanced to the top's within 47 ps.
   * - Root gate enable
     - a wire from the bus stage to the enable flop, and a local path from that flop to its gate.

The tile's own constraints split each path that crosses its boundary so that the tile keeps the part from its pin to its register. The project's flat timing script, on both levels' final netlists and parasitics at SS and FF, judges every such path whole.

Other margins
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Limit
   * - Latency
     - 10 or 11 cycles, at most 14 or 15 with a hold
     - 15 cycles
   * - Scan chain
     - about 1,550 flops (estimate)
     - 3,000 flops
   * - Tile utilisation
     - 52%
     - 52% +/- 1 point
   * - Channel between tiles
     - 12 um
     - 12 um
   * - Clock arrival at port, bus and tile flops
     - within 47 ps of the mean
     - 5% of the period
   * - Static IR drop per rail
     - 0.6% tile, 2.4% top
     - 3%
