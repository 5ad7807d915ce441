Projector interface
===================

This document gives what is seen at the ports of ``proj_top`` and ``proj_tile``, cycle by cycle and bit by bit. A testbench can be written from it alone. Every width and field position is a constant of the package ``proj_pkg``, whose names are given in parentheses. The reference model reads its constants from that package.

All ports are synchronous to ``clk``, on its rising edge, except ``rst_n`` at ``proj_top``. A register is said to capture at edge *e* and its value is seen in cycle *e*, the cycle that follows that edge. A word at a port "in cycle *c*" is sampled by the edge that ends cycle *c*, which is edge *c + 1*.

Ports of proj_top
-----------------

=================================  =========  =====  ==========================================
Port                               Direction  Width  Meaning
=================================  =========  =====  ==========================================
``clk``                            in         1      core clock, 941 ps in ``func``, 10 ns in ``shift``
``rst_n``                          in         1      reset, active low, asynchronous at the pin
``trkL_valid`` (L = 0..3)          in         1      lane L carries a word in this cycle
``trkL_sof``                       in         1      first cycle of a frame
``trkL_eof``                       in         1      cycle of the frame's last track
``trkL_data``                      in         64     track or configuration word
``lnkT_valid`` (T = 0..15)         out        1      link T carries a list word
``lnkT_sof``                       out        1      first word of a list
``lnkT_eof``                       out        1      last word of a list
``lnkT_data``                      out        64     link word
``stat_err``                       out        4      sticky error flags
``scan_en``                        in         1      scan shift enable, 0 in ``func``
``scan_in``                        in         34     scan chain inputs (``SCAN_PORTS``)
``scan_out``                       out        34     scan chain outputs
=================================  =========  =====  ==========================================

Scan chain *2T* and *2T + 1* belong to tile T (``TILE_SCAN_CHAINS`` = 2), chains 32 and 33 to the top (``TOP_SCAN_CHAINS`` = 2). In the RTL, ``scan_out`` is driven low and the chains are stitched by the flow.

Lane word
---------

Bit 63 (``CFG_FLAG_BIT``) tells a track (0) from a configuration word (1).

=======  ===========  ======================================
Bits     Field        Format
=======  ===========  ======================================
15:0     curvature    signed, two's complement
27:16    phi          unsigned, modulo 4096
39:28    eta          signed
49:40    z0           signed
53:50    quality      unsigned
62:54    reserved     ignored
63       flag         0
=======  ===========  ======================================

Configuration word
------------------

=======  ===========  ======================================================
Bits     Field        Meaning
=======  ===========  ======================================================
31:0     data         map entry, region value or enable mask
47:32    reserved     ignored
55:48    address      map address, or region register index
59:56    target       lane (map writes) or tile (region writes)
62:60    opcode       0 phi map, 1 eta map, 2 region, 3 enable mask
63       flag         1
=======  ===========  ======================================================

A packet is valid when the opcode is 0 to 3, the target of a map write is 0 to 3, and the address of a region write is 0 to 5. Fields that an opcode does not use are ignored. An invalid packet is dropped and sets ``stat_err[3]``.

- Opcodes 0 and 1 write ``data`` to entry ``address`` of lane ``target``'s phi or eta map.
- Opcode 2 writes ``data`` to region register ``address`` of tile ``target``.
- Opcode 3 writes ``data[15:0]`` to the tile enable mask. Bit T enables tile T.

Map entry
---------

=======  ==============  ==========
Bits     Field           Format
=======  ==============  ==========
11:0     offset          signed
23:12    slope           signed
31:24    half-width      unsigned
=======  ==============  ==========

The map SRAMs are not reset. Their contents are undefined until written, and a track that reads an unwritten entry gives undefined fields.

Region registers
----------------

Each tile holds six registers, written by opcode 2 and reset to zero.

=====  ==========  ==================================================
Index  Register    Format (bits of ``data`` used)
=====  ==========  ==================================================
0      phi_lo      unsigned 12 (11:0)
1      phi_hi      unsigned 12 (11:0)
2      eta_lo      signed 12 (11:0)
3      eta_hi      signed 12 (11:0)
4      phi_ovl     unsigned 8 (7:0)
5      eta_ovl     unsigned 8 (7:0)
=====  ==========  ==================================================

The enable mask resets to all ones, so every tile is enabled after reset.

Framing
-------

The lanes are cycle-aligned. Lane 0's ``sof`` and ``eof`` govern. The others must equal lane 0's in every cycle. A frame is a run of cycles from a cycle with ``sof`` to the next cycle with ``eof``, both included, and ``sof`` and ``eof`` may fall in one cycle. ``valid`` low on a lane in a frame cycle means that there is no track on that lane. A frame lasts at most 32 cycles (``FRAME_MAX``). The cycle index in the frame (0 to 31) is the arrival index of its tracks. ``eof`` is the cycle of the frame's last track, or its only cycle for an empty event (``sof`` = ``eof`` = 1 and no valid word). An ``eof`` on a cycle without a track, after earlier tracks or in a frame with none, ends the frame alike, and its lists are timed from that ``eof``. The latency bound from the last track then holds only if ``eof`` comes with it.

The input contract, in terms of the pins:

1. The ``sof`` cycles of successive frames are at least 32 cycles apart (``MIN_START_GAP``).
2. The ``eof`` cycle of a frame is at least ``MIN_END_GAP`` (``LIST_DEPTH`` - ``HOLD_MAX``, 18) cycles after that of the frame before it, and at least ``LIST_DEPTH`` + ``MIN_END_GAP`` (40) cycles after that of the frame two before it. A link takes ``LIST_DEPTH`` cycles to send a list, and a finished list may wait at most ``HOLD_MAX`` (4) cycles for its link (section Timing of a list). With starts 32 cycles apart, ends three or more frames apart are always far enough apart. This reads "events arrive at least 32 cycles apart" (Requirements, item 1) as a bound on starts, since a short event after a long one must still find its tiles' links free within the latency bound.
3. No frame is longer than 32 cycles, and every lane frames alike.
4. Configuration words come on lane 0 outside frames. Tracks come inside frames.

Frame state machine
~~~~~~~~~~~~~~~~~~~

The top judges each cycle *c* at the pins with this procedure. Its state is ``seen`` (a ``sof`` has come since reset), ``mode`` (IDLE, TAKE or DROP), ``len`` (cycles into the frame), ``since_sof`` (cycles since the last taken ``sof``, saturating at 32), ``since_eof`` (cycles since the last taken frame ended) and ``since_prior_eof`` (cycles since the taken frame before it ended), the last two saturating at ``SINCE_EOF_MAX``. After reset, ``seen`` = 0, ``mode`` = IDLE and the three distances are saturated.

1. If ``seen`` and any lane's ``sof`` or ``eof`` differs from lane 0's, set FRAMING.
2. In IDLE, with ``sof``: set ``seen``. If ``since_sof`` < 32, set SPACING and enter DROP, else enter TAKE and sample the enable mask. Either way this cycle is frame cycle 0 and ``len`` = 0.
3. In IDLE, without ``sof``: if ``eof`` and ``seen``, set FRAMING. This is not a frame cycle.
4. In TAKE or DROP, a ``sof`` in frame cycle 1 or later sets FRAMING and is ignored.
5. A frame cycle with ``eof`` ends the frame. In TAKE, a frame cycle with ``len`` = 31 and no ``eof`` also ends it and sets LENGTH (the frame is cut). In DROP, ``len`` = 31 ends the frame silently.
6. When a TAKE frame ends, if ``since_eof`` < ``MIN_END_GAP`` or ``since_prior_eof`` < ``LIST_DEPTH`` + ``MIN_END_GAP``, set SPACING. Then ``since_prior_eof`` goes on from the value of ``since_eof``, and ``since_eof`` restarts from this cycle.
7. Words of a TAKE frame cycle: a valid unflagged word on lane L is a track of lane L with arrival index ``len``. A valid flagged word is dropped and sets WORD.
8. Words of a DROP frame cycle are discarded without a flag.
9. Words outside a frame: a valid flagged word on lane 0 is a configuration packet. A valid flagged word on lanes 1 to 3 sets WORD. A valid unflagged word on any lane sets WORD if ``seen``, and is otherwise discarded without a flag.
10. After an ended frame, the next cycle is IDLE. ``len`` counts up in each frame cycle. ``since_sof`` counts from 0 in the cycle of a taken ``sof``, and ``since_eof`` from 0 in the cycle in which a taken frame ends. ``since_prior_eof`` counts on in every cycle.

The distances are compared in cycles: a ``sof`` in cycle 40 after one taken in cycle 8 has ``since_sof`` = 32 and is taken.

Status flags
~~~~~~~~~~~~

``stat_err`` bits are sticky and cleared only by reset. A flag set by the procedure for cycle *c* is seen at the port from cycle *c* + 2.

===  ============  ==============================================================
Bit  Name          Set by
===  ============  ==============================================================
0    FRAMING       lanes framed unlike lane 0, a ``sof`` inside a frame, an ``eof`` outside a frame
1    SPACING       a ``sof`` less than 32 cycles after the last taken one, a taken frame ending less than ``MIN_END_GAP`` cycles after the previous one or less than ``LIST_DEPTH`` + ``MIN_END_GAP`` cycles after the one before that
2    LENGTH        a frame cut at 32 cycles
3    WORD          a flagged word in a frame or on lanes 1 to 3, an unflagged word outside a frame, an invalid configuration packet
===  ============  ==============================================================

These three set no flag until a ``sof`` has come since reset, including the cycle of that first ``sof``.

Projection
----------

Each track of lane L reads entry ``curvature[15:8]`` of lane L's phi map and entry ``{eta[11:8], z0[9:6]}`` of its eta map. With ``fp = curvature[7:0]`` and ``fe = eta[7:0]``, both unsigned, and the entries' signed slopes and offsets:

- ``ip = (slope_phi * fp) >>> 8``, the product of a signed 12-bit and an unsigned 8-bit number, shifted arithmetically, which truncates toward negative infinity (``ip`` lies in -2040 .. 2039).
- ``phi_c = (phi + offset_phi + ip) mod 4096``.
- ``ie = (slope_eta * fe) >>> 8``, and ``eta_c`` is ``eta + offset_eta + ie`` saturated to -2048 .. 2047.
- The half-widths ``hw_phi`` and ``hw_eta`` are the entries' own.
- ``key = 4095 - min(|curvature| >> 3, 4095)``, with ``|-32768|`` = 32768. A higher key is a higher pT, and key 0 is a valid key.

Bus slot (proj_tile input)
--------------------------

The bus carries one 64-bit slot for each lane, slot L in ``bus_data[64L+63:64L]``, valid when ``bus_valid[L]`` is 1.

=======  ===========  ========
Bits     Field        Format
=======  ===========  ========
11:0     phi_c        unsigned
23:12    eta_c        signed
31:24    hw_phi       unsigned
39:32    hw_eta       unsigned
51:40    key          unsigned
55:52    quality      unsigned
60:56    arrival      unsigned
63:61    zero
=======  ===========  ========

``bus_sof`` and ``bus_eof`` mark a frame's first and last cycle. ``bus_cfg`` marks a configuration cycle, outside frames, in which ``bus_data[63:0]`` holds a region packet (opcode 2) as received and ``bus_valid``, ``bus_sof`` and ``bus_eof`` are 0. The top masks ``bus_valid``, ``bus_sof`` and ``bus_eof`` of each tile with the tile's bit of the enable mask sampled at the frame's ``sof``, so a tile sees only the frames that it sends. ``bus_cfg`` and ``bus_data`` are the same for every tile. Unused bus slots and idle cycles carry zero data.

Window test
-----------

A track is accepted by a tile when its slot is valid and both tests hold. All arithmetic is exact (no overflow).

Phi works on the circle of 4096. With ``s = (phi_lo - phi_ovl) mod 4096``, ``lr = ((phi_hi - phi_lo) mod 4096) + 2 phi_ovl``, ``t = (phi_c - hw_phi) mod 4096`` and ``lt = 2 hw_phi``, the phi test holds when ``(t - s) mod 4096 <= lr`` or ``(s - t) mod 4096 <= lt``. The region runs from ``phi_lo`` up to ``phi_hi`` through 4095 when ``phi_lo`` > ``phi_hi``.

Eta has no wrap. The eta test holds when ``eta_c - hw_eta <= eta_hi + eta_ovl`` and ``eta_c + hw_eta >= eta_lo - eta_ovl``.

Sort order and list
-------------------

Entries compare by the 15-bit sort key ``{valid, key, 3 - lane}`` (``SORT_W``), higher first. An empty entry has sort key 0 and loses to every track. In each cycle the tile merges its accepted tracks into the live list of ``LIST_DEPTH`` entries. A track goes ahead of a list entry only if its sort key is strictly higher, so of two tracks with the same key and lane the earlier one stays ahead. Tracks of one cycle have distinct lanes and so never tie. Entries pushed past ``LIST_DEPTH`` are lost.

At the frame's ``eof`` the list, with that cycle's tracks merged in, becomes the finished list, and the live list is empty for the next frame.

Link word
---------

=======  ===========
Bits     Field
=======  ===========
11:0     phi_c
23:12    eta_c
35:24    key
39:36    quality
41:40    lane
46:42    arrival
62:47    zero
63       valid
=======  ===========

A list is sent as ``LIST_DEPTH`` words in consecutive cycles, best first, ``lnk_valid`` high on each, ``lnk_sof`` on the first and ``lnk_eof`` on the last. An empty entry is sent as an all-zero word. Outside a list, ``lnk_valid``, ``lnk_sof``, ``lnk_eof`` and ``lnk_data`` are all 0.

Timing of a list
~~~~~~~~~~~~~~~~

For a frame whose ``eof`` (or cut) is at the pins in cycle *e*, an enabled tile in column *k* (tiles T and T + 8 are column T mod 8) sends its first word in cycle *e* + 10 + *w* for columns 0 to 3 and *e* + 11 + *w* for columns 4 to 7. The hold *w* is the number of cycles that the finished list waits for the tile's link to take the last word of the previous list.

- A tile that did not send the previous taken frame's list has *w* = 0.
- A tile that sent the previous list, of a frame that ended in cycle *e'* and was held *w'*, has *w* = max(0, *w'* + ``LIST_DEPTH`` - (*e* - *e'*)).

If *w* <= ``HOLD_MAX`` (4), the tile sends the list, right after the previous one when *w* > 0. The latency from the last track to the first word is then 10 + *w* or 11 + *w* cycles, at most 14 in columns 0 to 3 and 15 in columns 4 to 7, against the bound of 15 (Requirements, item 5). ``HOLD_MAX`` is that bound less the latency of columns 4 to 7 (``LATENCY_MAX`` - ``FAR_LATENCY``).

If *w* > ``HOLD_MAX``, the tile drops the new list and sends nothing for that frame. Frames that keep item 2 of the contract give *w* <= ``HOLD_MAX`` in every tile, so a list is dropped only after a frame end that sets SPACING. A disabled tile sends nothing for that frame.

For example, an event with 128 tracks in cycles 0 to 31 and one with 80 tracks in cycles 32 to 51 end 20 cycles apart. Every tile holds the second list *w* = 2 cycles, and sends its first word in cycle 63 in columns 0 to 3 and 64 in columns 4 to 7, 12 and 13 cycles after the last track.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

A packet at the pins in cycle *c* takes effect for every track and frame after it at the pins, and for none before it. A map write reaches its SRAM at edge *c* + 2. The enable mask is written at edge *c* + 2 and is sampled by every ``sof`` from cycle *c* + 1 on. A region write leaves the spine as a bus configuration cycle and is written in the tile one edge after the tile captures it.

Reset
-----

There is one clock domain, and ``rst_n`` resets all of it. ``rst_n`` passes a two-flop synchroniser and then the spine's pipeline, so a low level is acted on two edges after it is sampled. If ``rst_n`` is low in cycles *a* to *d* - 1, words at the pins up to cycle *a* and from cycle *d* + 2 on are taken, and those of cycles *a* + 1 to *d* + 1 are discarded. A map write taken in cycle *a* stays in its SRAM, and lists and frames in flight are lost. If ``rst_n`` is low from cycle *a*, ``stat_err`` reads zero from cycle *a* + 3, and the links of columns 0 to 3 read zero from cycle *a* + 4 and those of columns 4 to 7 from cycle *a* + 5, until new lists are sent. A list cut by reset ends without ``lnk_eof``. The region registers return to zero and the enable mask to all ones. The map SRAMs keep their contents.

``proj_tile`` takes ``rst_n`` as a synchronous input. The top keeps each tile's clock running throughout its reset.

Ports of proj_tile
------------------

===============  =========  =====  ==========================================
Port             Direction  Width  Meaning
===============  =========  =====  ==========================================
``clk``          in         1      gated clock from the spine
``rst_n``        in         1      synchronous reset, active low
``tile_id``      in         4      tile number, tied at the top
``bus_valid``    in         4      slot valid, masked for this tile
``bus_sof``      in         1      first frame cycle, masked for this tile
``bus_eof``      in         1      last frame cycle, masked for this tile
``bus_cfg``      in         1      configuration cycle
``bus_data``     in         256    four slots, or a region packet
``lnk_valid``    out        1      link word valid
``lnk_sof``      out        1      first word
``lnk_eof``      out        1      last word
``lnk_data``     out        64     link word
``scan_en``      in         1      scan shift enable
``scan_in``      in         2      scan chain inputs
``scan_out``     out        2      scan chain outputs
===============  =========  =====  ==========================================

A bus word at the tile's pins in cycle *b* is captured at edge *b* + 1. A frame whose ``bus_eof`` is at the tile's pins in cycle *b* has its first link word in cycle *b* + 5 + *w* (edge *b* + 1 captures the bus, and ``TILE_LINK_STAGE`` registers follow). The hold *w* is the number of cycles that the finished list waits until the link register is idle or takes the previous list's last word. The tile sends the list if *w* <= ``HOLD_MAX`` and drops it otherwise, as in section Timing of a list. A region packet at the pins in cycle *b* addressed to this tile is written at edge *b* + 2 and applies to the bus words from cycle *b* + 1 on.
