Design review
=============

The plan of the projector was reviewed against the Requirements before any design work. Each finding below was shown with a concrete failing case, and the plan was fixed. Findings DR1 to DR9 come from the first review, and R1 to R3 from a second review of the fixed plan. No requirement was eased.

Each row gives the failing case, its severity, the fix as the Specification now states it, and the bench run or flow run that covers it. Bench runs are named as in the testbenches. A finding is high when a legal input gives a wrong, late or lost output, and medium when a target of Requirements, item 5, or a sign-off check is missed while the function is right. Every result names its run, and a result stays open until its run has been made.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 33 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix in the Specification
     - Covered by
     - Result
   * - DR1
     - An event of 4 tracks in frame cycle 0 with ``eof`` in cycle 31 sends its list 41 to 42 cycles after its last track, against 15. Full frames hid this.
     - high
     - ``eof`` marks the last track, frames start at least 32 cycles apart, and latency is counted from the last valid track in every run (sections Readings and decisions, Pipeline and latency).
     - sparse run, and the latency check of every list in every run
     - pass: sparse run, and latency of every list at most 15 cycles in every run (make test)
   * - DR2
     - Key 0x300 on lane 2 in one cycle and key 0x300 on lane 0 in the next keep lane 2 first. A lane-1 track does not displace a tied lane-3 entry at the list's end. A key-0 track ties with empty entries.
     - high
     - Presort and insertion compare ``{valid, key, 3 - lane}``, and only an exact tie keeps the older entry first (Interface, section Sort order and list).
     - corners run
     - pass: corners and merge runs
   * - DR3
     - A tile disabled right after ``eof``, or while it sends word 8, has its gate closed mid-list, with ``lnk_valid`` stuck high and stale words in a later event.
     - high
     - The enable mask is sampled at ``sof`` and travels with the frame. The root gate stays open until one edge after the last link word, and an assertion checks that a closed tile's link is idle (section Clock gating).
     - config run, and the gate assertion in every run
     - pass: config run; the gate assertion held in every top run
   * - DR4
     - A map write right after ``eof`` meets the next frame's read at one SRAM edge. A region write reaches the tiles among the wrong event's tracks.
     - high
     - A packet travels down lane 0's pipeline in its own slot and acts at the stage that owns its resource (section Configuration slots).
     - config run, with packets right after ``eof`` and right before ``sof``
     - pass: config run
   * - DR5
     - Reset released in mid-frame, a lost ``sof`` or an over-long frame turns tracks on lane 0 into configuration writes, without a flag.
     - high
     - Bit 63 flags a configuration word. Only a flagged word on lane 0 outside a frame configures, and every other mix is dropped and flagged (Interface, section Frame state machine).
     - errors and reset runs
     - pass: errors and reset runs
   * - DR6
     - Eight SRAMs side by side put 24 mW into about 110 x 42 um, an estimated 4 to 8% drop against 3%, and each level was given the whole 3%.
     - medium
     - SRAM pairs at least 40 um apart, straps and via arrays over spine and tiles, bumps fed as 16 um pads, and the 3% split between the levels (sections Floorplan, Power grid and IR drop).
     - signoff ir on the first top floorplan, and the project's IR sum script
     - pass: signoff ir on the routed top with bumps at 50 um, 1.53% on VDD and 1.18% on VSS against the top's 2.4% (run top-ir, on top-route-1); with the tile's 0.130% and 0.107% (tile-signoff-3) the IR sum reads 1.66% and 1.28% against 3% (make ir-sum); the SRAMs' and tiles' power is what their Liberty states, so these are estimates
   * - DR7
     - An outline sized at 52% of synthesis area reads 57 to 59% after scan insertion and placement.
     - medium
     - The outline is sized from the placed, scan-inserted area, and the list holds only the link word's fields (section Sizes and margins).
     - utilisation script at placement of the RTL-freeze run
     - pass: 52.0% at placement of the RTL-freeze run (tile-route-3, RTL of commit 3561751); 56.5% after the clock tree and repairs
   * - DR8
     - With empty events every 32 cycles and only a root gate, each tile's whole tree runs 21 of every 32 cycles, an estimated 20% of full load against 15%.
     - medium
     - Stage gates high in the tile's tree, so an empty frame clocks only the link register and its counter (section Clock gating).
     - idle run through the flat power script on the final netlists
     - pass, by 0.6 points: idle 8.175 mW over full load 56.837 mW at TT, 14.4% (make power-ratio on tile-signoff-3 in each tile of top-route-1, standard cells only, SRAMs left out); the clock tree is 55.9% of idle power, and the top's own tree idles at 79.0% of its full-load power
   * - DR9
     - 1,072 link outputs and the tile scan ports go from tile pins straight to die-edge ports, with no rows or grid at the edge for port buffers.
     - medium
     - Powered, tapped bands of rows 10 um deep along the north, south and west edges hold every port buffer (section Floorplan).
     - signoff electrical and grid at the top
     - pass: grid and every electrical item pass at the top, a buffer at each port that switches included (top-signoff-2 on top-route-2); every top port meets one cell in its band (top-place-2, make check-floorplan-top)
   * - R1
     - Configuration sent after reset and before the first event is discarded, because each lane dropped every word until the first ``sof``. Maps and bounds written then never take effect.
     - high
     - Flagged words on lane 0 outside frames are accepted from reset on, and only unflagged words wait for the first ``sof`` (section Readings and decisions).
     - config run
     - pass: config run
   * - R2
     - An event with 128 tracks in cycles 0 to 31 and one with 80 tracks in cycles 32 to 51, both legal by Requirements, item 1, end 20 cycles apart. A link of columns 0 to 3 sends the first list in cycles 41 to 62, and the rule of ends ``LIST_DEPTH`` (22) cycles apart dropped the second list, though it could be sent from cycle 63, 12 cycles after its last track.
     - high
     - A finished list is held in the live list for up to ``HOLD_MAX`` (4) cycles until its link is free, so frame ends must be at least ``LIST_DEPTH`` - ``HOLD_MAX`` (18) cycles apart, and ends two frames apart at least ``LIST_DEPTH`` + ``MIN_END_GAP`` (40) cycles apart, since a held list delays the next one. The latency stays within 15 cycles (sections Readings and decisions, Pipeline and latency).
     - sparse run, with this case and ends 18 cycles apart, errors run, with ends 17 cycles apart and ends 18 cycles apart twice, and tile run droplist
     - pass, run sparse
   * - R3
     - A tile disabled while it sends its last list still saw the shared bus framing while its gate was open, captured the start of the next frame, and later sent a list built from part of it.
     - high
     - Each tile's ``bus_valid``, ``bus_sof`` and ``bus_eof`` are masked with the tile's bit of the enable mask sampled at the frame's ``sof`` (section Readings and decisions).
     - config run
     - pass: config run
