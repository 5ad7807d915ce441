Power windows and the tile's scan enable: tile-route-10 and top-route-18
========================================================================

Record of the rebuild of both levels for issue 24: the idle power ratio over windows at SS, ``scan_en`` timed in the tile's flow, and coverage in CI. The machine was new (15 cores, 47 GB), and the build folder began empty. All times are UTC on 2026-12-24.

What changed
------------

1. Commit 42fe363. The tile's SDC gives ``scan_en`` the scan input's budget (525 / 0 ps in ``func``, 4000 / 0 ps in ``shift``) and, in the flow only, a multicycle path of ten functional cycles for setup with the hold check at the launching edge, as the top's SDC does. The flow's constraint check (``check_constraints``) stops a stage on an unconstrained endpoint; it runs at the floorplan stage of both levels and at the tree stage, where the scan flops' SE pins exist. ``make ci`` runs coverage at both levels and ``make LEVEL=proj_tile constraints-check``. Flat timing gained the mode ``scan_en``.
2. Commit 5f5a8f0. The top's floorplan stage stopped on ``u_rst_sync.meta_q_reg/D``, which the timer lists as unconstrained although ``set_max_delay`` bounds it (setup slack 440.4 ps at SS on the synthesis netlist). The check now counts an endpoint with a finite setup slack as bounded, and prints it.
3. Commit ed7899e. The power windows: the benches print each window, refuse one that holds a reset or a configuration packet, and the power ratio is judged at SS for both idle cases. Both sign-off configurations take power and static drop over the full-load window.
4. Commit a557eda. The ``scan_en`` mode of flat timing stopped on its first run (a pin has no cell property) and was mended.

The constraint check
--------------------

1. On the tile's SDC before commit 42fe363, the check stops with 17 unconstrained endpoints on ``1_synth.v`` (the clock gates' SE pins) and with 2,935 on ``4_stitch.odb`` (2,918 scan flops and 17 clock gates), in scratch sessions.
2. On the new SDC it finds none at the floorplan and tree stages of tile-route-10 (``reports/constraints_floorplan.txt``, ``constraints_cts.txt``). On the top it finds none, and one endpoint bounded by a path delay.
3. ``make LEVEL=proj_tile constraints-check`` removes the SDC's six ``scan_en`` lines in a copy, and the check stops on it with 17 unconstrained endpoints.

The tile: tile-route-10
-----------------------

1. ``make LEVEL=proj_tile gds views`` at 8 threads, commit 42fe363, 16:30 to 17:18. Stage times: floorplan 18 s, place 128 s, cts 123 s, grt 410 s, route 1,269 s, vt 358 s, final 117 s.
2. The tree stage inserted 156 hold buffers. Setup at SS is +16.1 ps after the tree and +7.6 ps after the final stage. Hold is +10.5 ps at FF, +29.5 ps at SS and +16.0 ps at TT.
3. The Vt step moved 5,267 cells: RVT 75.8% to 95.9%, LVT 22.9% to 3.7%, SLVT 1.2% to 0.4%. Leakage went from 0.0109 to 0.0055 mW at TT and from 0.0998 to 0.0567 mW at SS. Setup and hold lost nothing.
4. The tile has 25,619 cells, 1,021 taps and 54.9% utilisation.
5. The same flow ran again at commit 5f5a8f0 in a second worktree, whose build folder is laid out alike, at 8 threads and at low priority beside the top's flow. Every checkpoint up to ``4_cts.odb``, the final netlist and DEF, the LEF and the three Liberty views were equal byte for byte. The SPEF and GDS differed only in their date stamps. That folder, whose stamps match commit 5f5a8f0, became the build's tile folder.

The top: top-route-18
---------------------

1. ``make top-gds`` at commit 5f5a8f0, 17:20 to 18:38, at 8 threads and 12 for routing and the ECO rounds.
2. Setup at SS after the tree was -9.6 ps, after global routing -12.3 ps.
3. ECO rounds: setup at SS -17.7 / -41.1, -41.1 / +2.0 and +2.0 / +5.2 ps at the start and end of each round; rounds took 886, 812 and 743 s. The worst path of the first round ends at ``u_map_eta_2.u_sram/addr_in[4]``. After round 3, hold was -6.5 ps at FF, +5.3 ps at SS and +7.2 ps at TT.
4. Vt step: RVT 52.7% to 91.2%, LVT 40.9% to 7.6%, SLVT 6.4% to 1.3%. Leakage went from 1.0633 to 1.0428 mW at TT and from 1.2889 to 1.1319 mW at SS. Hold at FF went from -6.55 to +4.00 ps, and setup stayed at +5.2 ps.
5. Final stage: setup +5.2 ps at SS on ``g_lane[0].u_lane_in.data_q[56]_reg`` to ``u_map_eta_2.u_sram/addr_in[4]`` (48 cells). The top has 24,848 cells and 5,935 taps.

Sign-off
--------

1. tile-signoff-13, commit a557eda: SIGNOFF PASS, 28 checks. Setup +7.6 ps at SS, hold +10.4 ps at FF. Port skew 18.5 / 14.3 / 11.6 ps at SS / TT / FF, clock slew 44.1 ps. Power 11.258 mW at TT over 186.554 to 788.794 ns (the full-load window), of which 3.032 mW in the clock tree. Drop 0.147% on VDD and 0.135% on VSS. Coverage 100% of lines and branches, mutants 30 of 30 and 18 of 20 control. A first run at 19:12 failed bench, coverage and mutants: ``make cases-check``, run by hand at the same time, rewrote ``tests/cases``, and the runs read "CASE tests/cases/tile/merge.stim is missing". The run was repeated with nothing else writing the cases.
2. top-signoff-16, commit a557eda: SIGNOFF PASS, 30 checks, 19:12 to 20:20. Setup +5.18 ps at SS; hold +4.0 ps at FF, +10.5 ps at SS, +7.2 ps at TT. Port skew 27.5 / 31.8 / 35.7 ps at SS / TT / FF, clock slew 38.7 ps. Power 251.7 mW at TT over the full-load window, with each tile at its own 11.26 mW and each SRAM at 3 mW. Drop 1.624% on VDD and 1.613% on VSS. Coverage 100%, mutants 27 of 30 and 19 of 20 control; the survivors are 1, 9, 11 and 95, as before.

Checks across the hierarchy
---------------------------

All on both levels' final views from the flow (``HIER_SOURCE=flow``).

1. Flat timing, PASS in every mode and corner. ``func``: setup +5.2 ps at SS, hold +10.5 ps at SS and +4.0 ps at FF; bus into the tiles +9.8 ps setup at SS and +9.1 ps hold at FF. ``shift``: hold +4.0 ps at FF.
2. ``scan_en`` at the shift period, flat, to the SE pins of 49,485 scan flops and clock gates (46,960 in the tiles): setup +3,755.0 ps at SS and +5,229.0 ps at FF; hold +79.2 ps at SS and +56.0 ps at FF, worst at ``g_lane[0].u_lane_proj.eta_s2_q[*]_reg/SE``. Every SE pin is timed. Each run took about 7 minutes.
3. The ``scan_en`` fault (``tests/faults/hier_scan_en_hold.patch``, a minimum input delay of -2000 ps), run by hand in a patched worktree on the same views: hold -1,944.0 ps at FF on all 49,485 SE pins, "FAIL  scan_en hold slack", and the run fails.
4. Clock report: FAIL at SS, PASS at TT and FF. Port registers 31.4 / 38.7 / 46.4 ps at SS / TT / FF. Bus and tile registers 74.9 / 44.8 / 42.1 ps. At SS the latest are lane 1's slot registers, 1,188 to 1,194 ps against the port registers' mean of 1,119.2 ps, on the gated branch of clock net ``_10412_`` (a BUFx12 and eight BUFx8 leaves), and 52 flops of ``u_tile_0``, up to 50.2 ps. A scratch session on the final database at SS traced the clock path of ``g_lane[1].u_lane_proj.slot_q[20]_reg``: the register tree's root chain and column buffers, then the HB1xp67 ``clock_delay25390`` (44.6 ps), the clock gate ``g_lane[1].u_lane_proj.slot_q_icg`` (ICGx1, 92.5 ps), the subtree's root BUFx12 ``clkbuf_0__10412_`` (91.1 ps) and the BUFx8 leaf ``clkbuf_3_0_0__10412_`` (49.3 ps), to 2,052.2 ps at the register in that path's second cycle. In the second ECO round the trim reported 61 targets outside their windows, each "late, with no shared chain above its leaf": the trim's trace stops at a clock gate, so the delay cell above the gate is out of its reach, and no step resizes a clock gate that drives a subtree. The flow's balance report read 89.0 ps at SS after round 3. No fix was tried.
5. Power ratio, PASS at SS (table in the integration notes, section Power). Full load 161.119 mW; idle with empty events 10.075 mW, 6.3%; idle with no frames 3.859 mW, 2.4%. At TT 203.343, 11.035 and 3.143 mW (5.4% and 1.5%). Leakage with the default activity 1.0215 mW at SS. Each flat session took about 32 minutes.
6. The power ratio's fault (``tests/faults/hier_idle_activity.tcl`` on a copy of the activity: both idle windows given the full-load window's files), run by hand on the same views at SS: "FAIL  idle with empty events 243.064 mW over full load 161.119 mW is 150.9%" and 124.0% with no frames; the check fails.
7. IR sum, PASS: 1.772% on VDD and 1.747% on VSS.
8. Scan flush, PASS: tile 3 items, top 35 items. Four-state check on both final netlists, PASS (top 823 cycles).

What stays open
---------------

1. The clock report at SS, above. It stands in signoff/pending.
2. ``signoff run --release`` was not run on this build.
3. CI dry run (``.ci/run`` on a clean clone of commit 5ec18a7 with an empty HOME): exit 0 in 1,054 s.
