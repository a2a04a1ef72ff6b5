Runs
====

One row a run that decided something. Slack is at the slow corner in
``func``, from the flow's database at the stage reached, with ideal clocks
before the clock tree. Runs that reached GDS give sign-off's figures instead,
setup at the slow corner and hold at the fast one, both in ``func``. Area is
the standard-cell area of the level's own cells, taps included. Figures that rest on the partition's abstract are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - beam-place-1
     - psc_beam
     - placement
     - -1.2
     - -1.4
     - -0.3
     - not routed
     - not routed
     - 2,676
     - ``beam_place_1.rst``
   * - beam-cts-1
     - psc_beam
     - global route
     - 2.5
     - 0.0
     - 9.9 (shift -5.1)
     - 0
     - not routed
     - 2,676 placed, before hold buffers
     - ``beam_cts_1.rst``
   * - top-place-1
     - psc_top
     - placement
     - -1,896
     - -2,590,851
     - not read
     - 0 (trial global route)
     - not routed
     - 1,072 synthesized
     - ``top_place_1.rst``
   * - top-place-2
     - psc_top
     - placement
     - -0.2
     - -0.2
     - 25.2
     - not routed
     - not routed
     - 1,329
     - ``top_place_2.rst``
   * - top-place-3
     - psc_top
     - placement, own chains stitched
     - -6.5
     - -114.9
     - 32.6
     - not routed
     - not routed
     - not read
     - ``top_place_3.rst``
   * - top-cts-1
     - psc_top
     - clock tree, stopped in hold repair
     - not read
     - not read
     - -339
     - not routed
     - not routed
     - not read
     - ``top_cts_1.rst``
   * - beam-route-1
     - psc_beam
     - GDS, whole sign-off run
     - -8.1
     - not read
     - 7.1
     - 0
     - 27 (V1.S.3)
     - 3,059
     - ``beam_route_1.rst``
   * - top-cts-2
     - psc_top
     - clock tree, stopped in hold repair
     - -30.7
     - -110.5
     - -106.2
     - not routed
     - not routed
     - not read
     - ``top_cts_2.rst``
   * - beam-route-2
     - psc_beam
     - GDS, SIGNOFF PASS
     - 5.6
     - 0.0
     - 5.4
     - 0
     - 0
     - 3,055
     - ``beam_route_2.rst``
   * - top-route-1
     - psc_top
     - GDS, whole sign-off run (FAIL, four checks pending)
     - -4.8
     - -9.6
     - -0.015
     - 0
     - 0
     - 1,779
     - ``top_route_1.rst``
   * - flat-1
     - both, flat
     - routed netlists and SPEFs
     - -37.7
     - not read
     - -0.0
     - not applicable
     - not applicable
     - not applicable
     - ``flat_1.rst``
   * - top-route-2, base
     - psc_top
     - GDS, whole sign-off run (FAIL: shift hold, slew)
     - 32.4
     - 0.0
     - -4.1 (shift)
     - 0
     - 0
     - 1,677
     - ``top_route_2.rst``
   * - flat-2
     - both, flat
     - top-route-2 base variant
     - -23.9
     - not read
     - -14.9 (fast, shift)
     - not applicable
     - not applicable
     - not applicable
     - ``top_route_2.rst``
   * - top-route-2, eco1
     - psc_top
     - first ECO round, whole sign-off run (FAIL: hold)
     - 16.9
     - 0.0
     - -4.5 (slow)
     - 0
     - 0
     - 1,692
     - ``top_route_2.rst``
   * - top-route-2, eco2
     - psc_top
     - second ECO round, SIGNOFF PASS
     - 17.0
     - 0.0
     - 8.0
     - 0
     - 0
     - 1,695
     - ``top_route_2.rst``
   * - flat-3
     - both, flat
     - top-route-2 eco2 variant
     - -2.9
     - not read
     - 3.8 (fast, shift)
     - not applicable
     - not applicable
     - not applicable
     - ``flat_3.rst``
   * - top-route-2, eco
     - psc_top
     - third ECO round (long nets into the partitions split), SIGNOFF PASS
     - 16.7
     - 0.0
     - 8.0
     - 0
     - 0
     - 1,698
     - ``top_route_2.rst``
   * - flat-4
     - both, flat
     - top-route-2 eco variant
     - -1.8
     - not read
     - 3.5 (fast, shift)
     - not applicable
     - not applicable
     - not applicable
     - ``flat_4.rst``
   * - flat-5
     - both, flat
     - top-route-2 eco variant, each interface's budgets from its own registers
     - 14.0
     - not read
     - 5.4 (fast)
     - not applicable
     - not applicable
     - not applicable
     - ``flat_5.rst``
   * - beam-route-3
     - psc_beam
     - GDS on the 88-row outline, SIGNOFF PASS
     - 4.4
     - 0.0
     - 6.9 (fast, shift)
     - 0
     - 0
     - 3,066
     - ``beam_route_3.rst``
   * - top-place-4
     - psc_top
     - clock tree, on the partition's floorplan LEF
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 1,329 (placed)
     - ``top_place_4.rst``
   * - top-route-3, first base
     - psc_top
     - GDS, SRAM halo 2 um all round; sign-off failed on the drop (8.7%, 10.0%)
     - -27.6
     - -112.9 (flow)
     - 8.9 (fast)
     - 0
     - 0
     - 1,738
     - ``top_route_3.rst``
   * - top-route-3, eco1
     - psc_top
     - first ECO round; sign-off failed (VDD grid in two pieces, setup, slew)
     - -73.2
     - not read
     - 7.8 (fast, shift)
     - 0
     - 0
     - 1,729
     - ``top_route_3.rst``
   * - flat-6
     - both, flat
     - top-route-3 eco1 variant
     - -49.8
     - not read
     - 1.6 (fast, shift)
     - not applicable
     - not applicable
     - not applicable
     - ``flat_6.rst``
   * - top-route-4
     - psc_top
     - global route on the mended grid, grid whole on both supplies
     - 15.0 (margin 15)
     - not read
     - not read
     - 0
     - not routed
     - 1,528 (placed)
     - ``top_route_4.rst``
   * - top-route-5, base
     - psc_top
     - GDS on the mended grid; sign-off's layout groups passed (grid whole, drop 1.56%)
     - -13.4 (flow)
     - -14.5 (flow)
     - -0.3 (flow)
     - 0
     - 0
     - not read
     - ``top_route_5.rst``
   * - top-route-5, first eco
     - psc_top
     - three ECO rounds; sign-off failed on clock slew only (76.4 ps at the typical corner)
     - 11.3
     - 0.0
     - 9.9 (fast)
     - 0
     - 0
     - 1,724
     - ``top_route_5.rst``
   * - flat-7
     - both, flat
     - top-route-5 first eco; skew judged over the flip-flops
     - -3.2
     - not read
     - 3.5 (fast, shift)
     - not applicable
     - not applicable
     - not applicable
     - ``flat_7.rst``
   * - top-route-5, eco3
     - psc_top
     - third round again: far clock sinks moved, 20 ps view margin; SIGNOFF PASS
     - 10.3
     - 0.0
     - 9.9 (fast)
     - 0
     - 0
     - 1,725
     - ``top_route_5.rst``
   * - flat-8
     - both, flat
     - top-route-5 eco3
     - -5.4
     - not read
     - 6.2 (fast, shift)
     - not applicable
     - not applicable
     - not applicable
     - ``flat_7.rst``
   * - top-route-5, eco
     - psc_top
     - fourth round: buffers out of detours; SIGNOFF PASS, release 1.0
     - 15.8
     - 0.0
     - 9.9 (fast)
     - 0
     - 0
     - 1,725
     - ``top_route_5.rst``
   * - flat-9
     - both, flat
     - top-route-5 eco, every flat target met
     - 18.0
     - not read
     - 6.0 (fast, shift)
     - not applicable
     - not applicable
     - not applicable
     - ``flat_7.rst``
   * - views-1
     - psc_beam views, on flat-9
     - derated, edge-indexed views; flat minus view -3.3 to +19.4 ps
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - ``views_1.rst``
   * - clean-1
     - both, ``make signoff``
     - release 1.0 from a clean checkout of ``7c26e21``, 12 of 12 steps; SIGNOFF PASS at both levels
     - 15.8 (top), 4.4 (partition)
     - 0.0
     - 9.9 (top, fast), 6.9 (partition, fast)
     - 0
     - 0
     - 1,725
     - ``clean_1.rst``
   * - clean-2
     - both, ``make signoff``
     - ``a2e2852``, derated views; top SIGNOFF FAIL on hold (``uc_sync``) and one slew
     - 18.5 (top)
     - 0.0
     - -11.8 (top, fast, shift)
     - 0
     - 0
     - 1,753
     - ``clean_1.rst``
   * - repeat-1
     - psc_top, global-route stage only
     - clean-1's ``4_cts.odb`` sixteen times: two outcomes (101 or 102 hold buffers), none chosen by a setting
     - -85.5 or -83.3 at the start of repair
     - not read
     - not read
     - 0
     - not routed
     - not read
     - ``repeat_1.rst``
   * - flat-10
     - flat, slow, ``func``
     - skew over every sink: release 1.0 170.6 ps (FAIL), top-route-6 base 99.6 and 64.2 ps
     - 1.4 (top-route-6 base)
     - not read
     - 14.8 (slow)
     - not applicable
     - not applicable
     - not applicable
     - ``flat_10.rst``
   * - top-route-6, first try
     - psc_top
     - schedule at a 25 ps guard; routed base 99.6 ps over every sink, 583.1 ps insertion; first ECO round left 37 slew pins
     - -27.8 (base)
     - not read
     - -10.6 (base)
     - 0
     - not read
     - not read
     - ``top_route_6.rst``
   * - top-route-6, second try
     - psc_top
     - schedule at a 35 ps guard; routed base 64.2 ps over every sink, 559.8 ps insertion; first ECO round closed slew; second round crashed in detailed routing
     - 1.4 (base)
     - not read
     - -14.8 (base)
     - 0
     - 2 (first ECO round)
     - not read
     - ``top_route_6.rst``
   * - top-route-6, third try
     - psc_top
     - the second try's base; mending in a session of its own; four ECO rounds with 0 slew pins and no router violation; the fourth repairs by upsizing and Vt swaps after RSZ-0074; SIGNOFF PASS (29 checks, ``--record``)
     - 15.0 (sign-off, slow)
     - 0.0
     - 8.2 (sign-off, fast)
     - 0
     - 0 (105 of 525 windows drawn)
     - 1,776
     - ``top_route_6.rst``
   * - flat-11
     - flat, both modes and corners
     - top-route-6's final netlists: PASS; ``core_clk`` 561.0 ps insertion, 64.4 ps over every sink; views -9.5 to +18.3 ps against flat (missed)
     - 16.5 (slow, ``func``)
     - not read
     - 3.5 (fast, ``shift``)
     - not applicable
     - not applicable
     - not applicable
     - ``flat_11.rst``
   * - clean-3
     - both levels
     - release 1.1 from a clean checkout (``77b44c8``, two fast-forwards during the run), 12 of 12 steps; SIGNOFF PASS at both levels under ``--release``; top-route-6 repeated byte for byte
     - 15.0 (top, sign-off, slow)
     - 0.0
     - 8.2 (top, sign-off, fast)
     - 0
     - 0 (105 of 525 windows drawn)
     - 1,776 (top)
     - ``clean_3.rst``
   * - views-2
     - flat, slow, ``func``
     - trials on clean-3's netlists: a stronger driver at each ``core_clk`` pin leaves the view's optimism (-11.1 and -10.7 ps); the wire behind the pin at 5% removes it (+0.2 to +27.5 ps)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - ``views_2.rst``
   * - beam-route-4, runs 1 and 2
     - psc_beam
     - buffers beside both clock pins: run 1 at the edge, 50 global-route overflows at the pins; run 2 10 um inside, hold repair after the tree stopped at -127.6 ps and global route overflowed (39)
     - -12.5 (run 2, tree)
     - not read
     - -127.6 (run 2, tree)
     - 50 and 39
     - not routed
     - not read
     - ``views_2.rst``
   * - beam-route-4
     - psc_beam
     - a ``BUFx12f`` beside the ``core_clk`` pin (``BEAM_CLOCK_PORT_BUFFER=1``); SIGNOFF FAIL: 26 checks passed, ``electrical`` missed (41 pins over the 320 ps slew limit, forty on one net, worst 345.9 ps)
     - 2.3
     - 0.0
     - 3.5 (fast, shift)
     - 0
     - 0
     - 3,060
     - ``views_2.rst``
   * - top-route-7
     - psc_top
     - release 1.1's placed top on beam-route-4's views, tree to four ECO rounds; views -0.4 to +23.0 ps against flat on the final netlists (met); SIGNOFF FAIL, 26 checks passed: ``slack`` (-1.8 ps, one endpoint through the view), ``macros`` (LEF of the placement), ``clocks`` (73.3 ps slew on one leaf at the typical corner) and ``levels`` (beam-route-4) failed
     - -1.8 (sign-off, slow)
     - not read
     - 3.9 (sign-off)
     - 0
     - not read
     - not read
     - ``views_2.rst``
   * - spectrum-1
     - psc_beam
     - ECO on release 1.1's routed partition to GDS: 368 cells added, 107 removed, none moved; router clean; SIGNOFF FAIL, 27 checks passed, ``slack`` (setup -2.7 ps at ``reg_addr[6]``) and ``record`` failed; view at ``reg_wdata[6]`` +61.1 ps against the top's 48.4 ps
     - -2.7 (sign-off, slow)
     - -2.7
     - 7.5 (sign-off)
     - 0
     - 0
     - 3,093.9
     - ``spectrum_1.rst``
   * - spectrum-2
     - psc_beam
     - ECO, new cells repaired to 30 ps of setup: router clean; view at ``reg_wdata[6]`` +67.5 ps against 48.4 ps, so not signed off
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - ``spectrum_2.rst``
   * - spectrum-3
     - psc_beam
     - ECO with the ``SPECTRUM`` write decoded apart: 353 cells added, 107 removed, none moved; router clean; view comparison passes; SIGNOFF FAIL, 27 checks passed, ``slack`` failed (-8.5 ps, two endpoints of the register port)
     - -8.5 (sign-off, slow)
     - -10.0
     - 7.9 (sign-off)
     - 0
     - 0
     - 3,092.8
     - ``spectrum_3.rst``
   * - spectrum-3
     - psc_top
     - release 1.1's top, its GDS merged with the ECO partition's, on the ECO views; SIGNOFF FAIL, 29 checks passed, ``levels`` failed (the partition's own sign-off)
     - +3.8 (sign-off, slow)
     - 0
     - 8.2 (sign-off)
     - 0
     - 0
     - 1,776.0
     - ``spectrum_3.rst``

   * - spectrum-fix-1
     - psc_beam
     - fix session on spectrum-3's routed repair: 4 release 1.1 cells to a faster Vt, a buffer on the 51 um wire of ``reg_error``'s cone; it gained 1.6 ps
     - -4.4 (flow, slow)
     - not read
     - 7.9 (flow)
     - 0
     - 0
     - not read
     - ``spectrum_fix.rst``
   * - spectrum-fix-2
     - psc_beam
     - 13 Vt swaps, the worst path's first new gate off its tap; the worst path moved to the gate's next input
     - -0.2 (sign-off timing only, slow)
     - not read
     - 7.9 (flow)
     - 0
     - 0
     - not read
     - ``spectrum_fix.rst``
   * - spectrum-fix-3
     - psc_beam
     - every new pin under 15 ps off its tap (three), 13 Vt swaps, the buffer; 354 added, 107 removed, 13 resized, none moved; view comparison passes
     - +13.0 (sign-off, slow)
     - 0
     - 7.9 (sign-off)
     - 0
     - 0
     - 3,092.9
     - ``spectrum_fix.rst``
   * - spectrum-fix-3
     - psc_top
     - release 1.1's top, its GDS merged with the fixed partition's, on its views; SIGNOFF PASS under the release bars, 31 checks, after the power figure was recorded again with the partitions counted
     - +6.1 (sign-off, slow)
     - 0
     - 8.2 (sign-off)
     - 0
     - 0
     - 1,776.0
     - ``spectrum_fix.rst``
   * - clean-4
     - both levels, release 1.1 and the ECO
     - release 1.2 from a clean checkout (``3d30647``): release 1.1 rebuilt, the spectrum ECO applied to it, 26 of 27 steps passed in 4 h 12 min, the views against flat (pending) failed; SIGNOFF PASS at all four levels under ``--release``; spectrum-fix-3 and clean-3's top repeated (netlists, DEFs and views byte for byte)
     - +6.1 (ECO top, sign-off, slow)
     - 0
     - 8.2 (ECO top, sign-off, fast)
     - 0
     - 0
     - 1,776.0 (top)
     - ``clean_4.rst``
   * - hold-count-1
     - both levels, release 1.1
     - clean-4's final databases counted by cause: 3,357 partition, 1,347 top
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - ``hold_count_1.rst``
   * - beam-route-5
     - psc_beam
     - release 2.0 to detailed routing, stopped in the routed repair (an erased variable); 787 HB4 cells after the tree
     - +15.1 (global route)
     - 0.0
     - 10.0 (flow)
     - 0
     - not read
     - not read
     - ``beam_route_5.rst``
   * - beam-route-6
     - psc_beam
     - GDS; sign-off fails slack by 3.2 ps at the register port; the tree step moved the lane multiplexer away from its pin
     - -3.2 (sign-off, slow)
     - -3.2
     - 5.5 (sign-off)
     - 0
     - 0
     - 2,913
     - ``beam_route_5.rst``
   * - beam-route-7
     - psc_beam
     - a buffer at the lane pin; the routed repair's Vt swaps took the wires off 32 nets, routing stage stopped
     - not read
     - not read
     - not read
     - 0
     - 0 before the swaps
     - not read
     - ``beam_route_5.rst``
   * - beam-route-8
     - psc_beam
     - GDS with the setup swap stage; sign-off fails slack by 7.2 ps (asm_enable, the register port's decode net of 89 loads)
     - -7.2 (sign-off, slow)
     - -13.4
     - 7.9 (sign-off)
     - 0
     - 0
     - 2,911
     - ``beam_route_5.rst``
   * - top-route-8
     - psc_top
     - release 2.0's top on beam-route-6's and then beam-route-8's views; routed base, ECO round 1 (pclk root trimmed by four buffers), stopped in round 2
     - -0.6 (flat, routed base)
     - not read
     - -7.8 (flat, shift, fast)
     - 0
     - 0 (second try)
     - not read
     - ``top_route_8.rst``
   * - beam-route-9
     - psc_beam
     - data nets split at 32 loads, setup repaired to 25 ps; SIGNOFF PASS, 816 hold buffers
     - +12.0 (sign-off, slow)
     - 0
     - 5.0 (sign-off)
     - 0
     - 0
     - 2,959.2
     - ``beam_route_5.rst``
   * - hold-count-2
     - both levels, release 2.0
     - beam-route-9's final database and top-route-8's first ECO variant counted by cause: 816 partition, 436 top (not final)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - ``hold_count_2.rst``
   * - top-route-9
     - psc_top
     - release 2.0's top on beam-route-9's views; routed base with one violation left at the first SRAM column's edge; ECO rounds not read
     - not read
     - not read
     - not read
     - 0
     - 1 (metal spacing, M2)
     - not read
     - ``top_route_9.rst``
   * - beam-route-10
     - psc_beam
     - ``SF_BLOCKS`` copied at the SOSF vector; SIGNOFF PASS under the release bars, 856 hold buffers
     - +3.3 (sign-off, slow)
     - 0
     - 8.6 (sign-off)
     - 0
     - 0
     - 2,979.7
     - ``beam_route_10.rst``
   * - top-route-10
     - psc_top
     - SRAM east edges on M3 tracks, ``pclk`` root at the fast corner; routed clean in 7 iterations, four ECO rounds, sign-off under the release bars; 354 hold buffers
     - +13.7 (sign-off, slow)
     - 0
     - 9.8 (sign-off, shift)
     - 0
     - 0
     - 1,684.7
     - ``top_route_10.rst``
   * - clean-5
     - both levels, release 2.0
     - ``make signoff`` from a clean checkout: 13 of 16 steps passed; the two sign-off failures answered on the same layouts, views against flat timing open on ``scan_out`` and ``coef_armed``
     - +28.7 (flat, slow)
     - 0
     - 4.8 (flat, shift fast)
     - 0
     - 0
     - not applicable
     - ``clean_5.rst``
