top-route-3: the top on the revised floorplan, signed off
=========================================================

The top rebuilt from synthesis on beam-route-3's routed views, on the
outline of top-place-4 (242.028 x 201.69 um, 48,815 um2). It reached GDS
twice and was not signed off: the first routed database dropped too much
between the SRAMs, and the second, on a mended grid, had its VDD grid in two
pieces. Each attempt and what it changed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stage reached
     - What was seen
     - Fix
   * - 1
     - clock tree
     - Setup -125.6 ps after the tree, from ``u_beam2/reg_rdata[7]`` into
       ``u_apb_bridge.resp_rdata[7]``: six gates of the register read mux
       and five of its buffers stood in the lane strip at x = 2 um and on
       the row north of the stack, 190 um from both ends of their paths.
     - Hard blockages over the rows north and south of the stack, and over
       the lane strip until global placement ends (``tapcell.tcl``,
       ``post_global_place.tcl``).
   * - 2
     - detailed placement
     - ``DPL-0033``: 21 taps in the blocked end rows.
     - The end rows are cut out before the taps go in.
   * - 3
     - global route
     - Seven overflows in three gcells, one track each, at the west edge of
       the first SRAM column, where the wires into its M4 pins meet the
       traffic past it (25.5% usage overall).
     - A 15% layer adjustment in ``pre_global_route.tcl``, in place of the
       platform's 25%. Global route then had no overflow.
   * - 3, signed off
     - GDS, ``base`` variant
     - Sign-off (``-D variant=base``) failed only on the drop, 8.7% on VDD
       and 10.0% on VSS, in the rows between the SRAMs of a column, on slack
       (-27.6 ps, the register read mux's select lines), on 21 slew pins (the
       tied-off ``beam_index`` at up to 422 ps against the view's new
       100 ps limit) and on the record. DRC, LVS, the goals, the mutants and
       every other check passed. The first ECO round stopped with
       ``DRT-1231`` on ``u_deskew_buffer5.vec_symbol[4]``, a register that
       it had not touched.
     - The SRAM grid's 2 um halo kept every M6 strap out of the 7.9 um
       between two SRAMs, so only the pin edge keeps it now; cutting the
       rows north of the stack let the grid close again (``PDN-0179``
       otherwise). ``beam_index`` is static and carries no limit in the
       views. The ECO takes out the wires of a cell that the router finds
       no access to and routes again.
   * - 4
     - GDS (``base``), then one ECO round (``eco1``), signed off
       (``-D variant=eco1``)
     - Sign-off failed on the grid: 2,000 pins and shapes of VDD cut off,
       every partition's VDD among them, so no drop could be figured. Over
       the stack the M7 straps meet only the partitions' own M6 pins, which
       end 1.3 um inside each partition, so the band's grid and the
       partitions' join only through M6 at the stack's ends, and the cut
       rows had left no VDD strap there. Slack and slew also failed, since
       one round was run (below). DRC, LVS, the goals (die 48,815 um2,
       1.200), bench, coverage, mutants and gate-level runs passed.
     - The stack now stands against the north end, one keep-out from the
       core's edge, and the south rows are kept, so pdngen closes the grid
       and its strap there joins the two grids. ``check_power_grid`` on the
       grid stage of that floorplan shows both supplies as connected as in
       attempt 3, whose grid passed sign-off, and so does its global-route
       database (top-route-4).

Floorplan and placement
-----------------------

The floorplan check passed every item on the placed database: start 52.0%
and placed cells 55.6% of the own area, no top cell in a channel, the die
at 48,815 um2 and 1.200 to 1. The lane strip holds only the 528 lane port
buffers. The ``uc_sync`` register and the two cells before it stand beside
the port::

    uc_sync: input870 moved beside the port
    uc_sync: _12884_ moved beside the port
    uc_sync: u_slot_timer.strobe$_SDFF_PN0_ moved beside the port

Clock tree and hold buffers
---------------------------

Each SRAM's clock now comes from a buffer of its own, three levels above
its nearest leaf (``flow/psc_top/sram_clock.tcl``)::

    sram_clock: u_deskew_buffer0.u_sram.u_ram on its leaf: input hold -45.6 ps, setup 672.0 ps
    sram_clock: u_deskew_buffer0.u_sram.u_ram fed 3 levels above its leaf from clknet_0_core_clk_root_regs: input hold 29.9 ps, setup 554.1 ps

Over the eight SRAMs the worst input hold before any repair went from
-39.5 to -120.1 ps on the leaves to +21.8 to +44.7 ps, at a cost of about
120 ps of write-side setup, which keeps at least 531.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - Hold buffers after the tree's repair
     - 3,375
     - 847
   * - Hold buffers in the routed ``base`` variant
     - not counted
     - 985
   * - Hold buffers at sign-off (``eco`` in top-route-2, ``eco1`` here)
     - 3,933
     - 985 in ``base``; ``eco1`` adds hold repair of its own
   * - Top cells / standard-cell area at sign-off
     - 13,807 / 1,698 um2
     - 12,595 / 1,729 um2
   * - Power, func workload (sign-off, estimate)
     - 140.0 mW
     - 139.4 mW

The partition views' 100 ps input limit added about 200 um2 of buffers on
the nets into the partitions (1,535 um2 of placed cells against 1,329 um2
in top-place-4, which ran on views without it).

Global and detailed route
-------------------------

Global route, 15% layer adjustment::

    M3              283316         96764           34.15%             0 /  0 /  0
    M5              274503         89083           32.45%             0 /  0 /  0
    Total          1453589        370894           25.52%             0 /  0 /  0

Detailed routing took 20 minutes on 5 threads, from 5,268 violations to 0
in eight iterations.

ECO rounds
----------

One round was run before the grid fault was found (``make -C flow/psc_top
eco``, round ``base`` to ``eco1``)::

    eco: before: setup -31.4 ps, hold -8.6 ps, 13 slew and 0 capacitance pins over
    eco: after repair, before placement: setup 10.3 ps, hold -0.4 ps, 0 slew and 0 capacitance pins over
    eco: 229 cells more than before, 490 nets touched

The flow's final report of the round then stopped on the drop analysis
(``PSM-0069``, decap fillers at the band's west edge unconnected), which is
how the split grid first showed. The ECO rounds now leave that analysis to
sign-off. The second round measured ``eco1`` at -73.2 ps of setup and 43
slew pins: the repaired nets, rerouted, came out longer than the placement
estimate the repair had used. The second and third rounds were stopped once
the grid fault was known.

Sign-off
--------

``signoff run signoff/psc_top.toml -D variant=eco1 -j 9``::

    SIGNOFF FAIL psc_top (not signed off): 24 passed; failed: macros, grid, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (estimate: partition and SRAM views)
     - top-route-2 (``eco``)
     - top-route-3 (``eco1``)
   * - Setup, func, slow / typical / fast
     - +16.7 / +100.0 / +140.8 ps
     - -73.2 / +107.4 / +152.9 ps
   * - Hold, func, slow / typical / fast
     - +9.5 / +9.1 / +8.0 ps
     - +23.5 / +17.5 / +8.6 ps
   * - Setup, shift, slow / typical / fast
     - +720.2 / +774.9 / +805.3 ps
     - +700.4 / +779.2 / +820.2 ps
   * - Hold, shift, slow / typical / fast
     - +9.5 / +9.1 / +8.0 ps
     - +23.5 / +13.9 / +7.8 ps
   * - Slew pins over (slow)
     - 0
     - 43 (worst ``u_beam2/scan_in[12]``, 236 ps against 100)
   * - Static drop
     - 1.57%
     - not figured (grid in two pieces)
   * - Die
     - 270.864 x 225.72 um, 61,139 um2
     - 242.028 x 201.69 um, 48,815 um2 (goals met)
   * - Line / branch coverage, mutants
     - 100% / 100%, 28 of 30
     - 99.5% / 99.3%, 30 of 30 and 20 of 20
   * - ``first_sosf_cycle``, RTL and gate level
     - 1,693
     - 1,693

The worst setup path is the register read mux: ``u_regs.issue_beam[1]``
drives the select of the eight partitions' ``reg_rdata`` through a buffer
tree whose last stage carried 33 loads at a 234 ps edge in ``base``. Its
hold and every hold figure pass, and the hold buffers are a quarter of
top-route-2's.

What was not run on this layout: the second and third ECO rounds, a
sign-off of a complete ``eco`` variant, and the hand-off views. Flat timing
was run on ``eco1`` (flat-6).
