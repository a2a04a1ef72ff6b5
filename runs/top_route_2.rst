top-route-2: the top with its clock balance, repair margins and a scripted ECO
==============================================================================

The top from synthesis to GDS on 5 threads (CPUs 6 to 10), on the partition's
routed views of beam-route-2, with the fixes that top-route-1 and flat-1
called for. The base variant took about 50 minutes, 20 of them in detailed
routing.

Changes against top-route-1
---------------------------

.. list-table::
   :header-rows: 1

   * - Miss in top-route-1 or flat-1
     - Cause read from the reports
     - Change
   * - ``core_clk`` port skew 60.6 ps against 45.45; flat skew 134.2 ps
       against 100
     - the top's registers spread from 438 to 533 ps, the output strip's
       leaves late; the partitions' registers 464 to 550 ps flat, since each
       of two tree nets carried four partition clock pins of 17 to 18 fF
       and the far copies came 40 ps later once routed than placement had
       them
     - ``flow/psc_top/clock_balance.tcl`` after the tree: an isolation
       buffer at every partition clock pin; one ``core_clk`` target for
       the register tree's leaves and the copies; delay buffers one a round
   * - hold -1.3 to -10.2 ps in shift on the APB inputs; flat -83.3 ps
     - the flow mode timed those ports against ``pclk`` only; flat, the
       partitions' registers came 90 to 130 ps before the top's in shift
     - flow mode budgets every data port against ``scan_clk`` too; each
       copy's ``scan_clk`` pin brought up to the top registers' mean
   * - setup -4.8 ps; 83 slew pins over 320 ps
     - the top repaired to 0 ps and to the Liberty limit
     - ``SETUP_SLACK_MARGIN`` 15, ``SLEW_MARGIN`` 20, ``CAP_MARGIN`` 20,
       as in the partition
   * - static drop 2.29% on VSS
     - M7 straps at 10.8 um
     - M7 straps at 5.4 um; feed points regenerated

The balance after the tree, from the flow's log (slow corner, placement
parasitics)::

    clock_balance: before: top registers' core_clk 456.6 to 562.4 ps, mean 494.9
    clock_balance: 16 buffers isolate the partitions' clock pins
    clock_balance: leaves 457.1 to 560.0 ps, partitions' registers 495.1 to 504.1 ps, target 545.0 ps
    clock_balance: leaf: 209 buffers in 4 rounds, 533.2 to 560.0 ps against a target of 545.0 ps
    clock_balance: core_clk_pin: 16 buffers in 2 rounds, 543.4 to 552.7 ps against a target of 545.0 ps
    clock_balance: core_clk balanced: top registers' core_clk 532.0 to 562.4 ps, mean 546.8
    clock_balance: scan_clk_pin: 32 buffers in 4 rounds, 621.9 to 638.5 ps against a target of 631.1 ps
    cts_post: 19 pclk root buffers, gap now 8.4 ps
    [INFO RSZ-0032] Inserted 3375 hold buffers.

Two tries on a copy of the clock-tree database came first. Taking each
round's latest leaf as the target ratcheted it up (393 buffers, leaves at
704 to 727 ps), and sizing a chain from the first buffer's gain overshot by
up to 100 ps, since a buffer's small input also speeds up the net above it
and every sibling on it. The target is now fixed at the start, and a buffer
goes in one a round. Register clock pins are matched to their leaf through
the clock net, since names with brackets did not match between the database
and the timer.

The first full try stopped after the balance: reading the SDC again after
the tree failed on ``lane_word0[63]`` ("already has an input delay with a
reference pin"), since the functional lane budgets, which have no reference
register at the top, came first and the ``scan_clk`` budgets added to them
had one. The ``scan_clk`` budgets now come first.

Hold repair after the tree took 3,375 buffers (4,318 in top-route-1) and
global route's repair 138 (1,183). Global route had no overflow (M3 at
18.5%), and detailed routing ended with no violation in five iterations.

Sign-off of the base variant
----------------------------

``signoff run signoff/psc_top.toml --record``::

    SIGNOFF FAIL psc_top (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical

The clocks and drop checks now pass (their pending rows no longer matched a
miss). Setup was +32.4 ps. Hold missed by 3.3 ps (slow) and 4.1 ps (fast) in
shift, on 12 and 1 endpoints of the APB bridge, and 10 pins were over the
slew limit at the slow corner: seven leaf buffer inputs on one net
(``clknet_3_5_0_core_clk_root_regs``, a BUFx24 driving 14 leaf buffers,
347 ps) and the long nets from ``u_beam6``'s scan outputs 0, 2 and 4 to
their port buffers (343.7 ps). The partition's view gives those outputs
29 to 34 fF of pin capacitance, its wire from the scan port buffer to the
pin.

Flat timing of the base variant (flat-2)
----------------------------------------

``scripts/flat_timing.sh`` on the base variant's sign-off netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - slow, func
     - -23.9 (60 endpoints)
     - +7.4
   * - slow, shift
     - +449.6
     - -3.3
   * - fast, func
     - +103.4
     - +3.5
   * - fast, shift
     - +664.3
     - -14.9 (16 endpoints)

``core_clk`` flat: insertion 582.0 ps (595), skew 72.3 ps (100), both met,
from 134.2 ps in flat-1. The lane clocks and all sixteen Gray buses are as in
flat-1. ``scan_clk`` skew fell from 229.5 to 156.6 ps.

The setup miss is the register bus from ``u_apb_bridge.req_addr`` and
``req_wdata`` into the far copies (``u_beam7``): a BUFx10 drives 89 fF to
five partition pins, 251 ps from its output to the partition's input
buffer. The top's own run through the view reads +66 ps at the same pin, so
the view reads these paths about 90 ps better than flat timing does.

ECO
---

``make -C flow/psc_top eco`` (``flow/psc_top/eco.tcl``) reads the base
variant's routed database and the SPEF of its final report, repairs in the
flow mode at both corners with the cells already placed locked, places only
new and resized cells, destroys and reroutes the touched nets, repairs
antennas, places the fillers again, and writes the ``eco`` variant, from
which the flow's own fill, final report and GDS steps go on. Sign-off reads
the ``eco`` variant.

First ECO (hold margin 8 ps)::

    eco: before: setup 29.7 ps, hold -15.8 ps, 14 slew and 0 capacitance pins over
    eco: clock net clknet_3_5_0_core_clk_root_regs: 7 of 14 loads moved behind eco_clock_split_0 (BUFx24_ASAP7_75t_L) at 193.7 206.6 um
    eco: partition output u_beam6/scan_out[2]: 343.7 ps at its loads, buffered by eco_partition_buffer_1
    eco: after repair, before placement: setup 33.1 ps, hold 8.0 ps, 2 slew and 0 capacitance pins over
    eco: 195 cells more than before, 434 nets touched

Its detailed routing went 1,255, 74, 60, 3, 3, 0 violations. Two tries
failed before it ran: ``detailed_route`` no longer takes the layer options
(DRT-0509), and reading the project's SDC again over the flow's written one
crashed the timer, so the ECO keeps the written SDC.

Sign-off of the first ECO::

    SIGNOFF FAIL psc_top (not signed off): 25 passed; failed: ir, clocks, electrical; open: slack

Electrical passed (ir, clocks and electrical failed only on their stale
pending rows). Setup was +16.9 ps; hold missed by 4.5 ps at the slow corner
(one scan hop in the output strip, func and shift) and by 4.2 ps (typical)
and 2.9 ps (fast) in shift on ``u_apb_bridge.resp_rdata`` to ``prdata``, on
nets that the ECO had rerouted: its 8 ps margin, taken with placement
estimates on the changed nets and without the typical corner, was too small.

A second round on the first round's routed and extracted result (``make
eco`` runs three rounds: base to ``eco1``, ``eco1`` to ``eco2`` and ``eco2``
to ``eco``; the second round's variant was written as ``eco`` and renamed
``eco2`` once the third round was kept)::

    eco: before: setup 25.6 ps, hold -4.5 ps, 0 slew and 0 capacitance pins over
    eco: after repair, before placement: setup 25.6 ps, hold 8.0 ps, 0 slew and 0 capacitance pins over
    eco: 31 cells more than before, 72 nets touched

Its detailed routing went 246, 24, 23, 2, 2, 0 violations. A margin of
15 ps in a single round had been tried first and was stopped before
routing: it left 10.3 ps of setup margin in the flow's estimate, against
33.1 ps with 8 ps.

Sign-off after the second round (``eco2``)
------------------------------------------

``signoff run signoff/psc_top.toml --record``, with the rows of
``signoff/pending`` that no longer matched a miss removed::

    SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-route-1
     - top-route-2, ``eco2``
   * - Setup, func, slow / typical / fast
     - -4.8 / +73.9 / +107.5 ps
     - +17.0 / +100.1 / +140.8 ps
   * - Hold, func, slow / typical / fast
     - +36.0 / +16.2 / -0.015 ps
     - +9.5 / +9.1 / +8.0 ps
   * - Setup, shift, slow / typical / fast
     - +693.4 / - / +805.0 ps
     - +720.2 / +774.9 / +805.3 ps
   * - Hold, shift, slow / typical / fast
     - -1.3 / -8.9 / -10.2 ps
     - +9.5 / +9.1 / +8.0 ps
   * - ``core_clk`` mean register arrival, slow
     - not read
     - 519.7 ps
   * - Clock latency / skew / slew
     - 614 / 108 / 51 ps
     - 634 (``scan_clk``) / 154 / 46 ps
   * - Slew pins over 320 ps
     - 83 (slow)
     - 0
   * - Static drop
     - 2.29% (VSS)
     - 1.57% (11.0 mV)
   * - Placed cells of the top / standard-cell area
     - 15,062 / 1,779 um2
     - 13,790 / 1,695 um2
   * - Power, func workload
     - 139.8 mW
     - 140.0 mW, of which 132.6 mW are the partitions and SRAMs as their
       views give them (estimate)
   * - Wire length
     - 222,352 um
     - 220,930 um
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The figures of the top rest on the partition's views and the SRAM's
typical-only view, so they are estimates. The scan shift simulation
(``scripts/scan_shift_check.sh psc_top``) passed all 136 chains (1,773 of
the top's scan flops) on the base variant and again on the ``eco`` variant.
Flat timing of this variant is flat-3 (``runs/flat_3.rst``): setup -2.9 ps
on two endpoints, one of them the register bus into ``u_beam7``, whose
edges of about 500 ps at the partition pins the partition's view does not
model.

Third round: the long nets into the partitions (``eco``)
---------------------------------------------------------

The third round splits every net into the partitions on which a partition
pin sees an edge over 200 ps with less than 200 ps of setup slack: the half
of its loads farther from the driver goes behind a new BUFx10 at their
centre (``ECO_SPLIT_NETS=1``)::

    eco: before: setup 25.7 ps, hold 7.9 ps, 0 slew and 0 capacitance pins over
    eco: net net2985: 3 of 5 loads moved behind eco_net_split_2 at 179.8 178.9 um
    eco: 18 nets into the partitions split
    eco: after repair, before placement: setup 25.7 ps, hold 8.0 ps, 0 slew and 0 capacitance pins over
    eco: 17 cells more than before, 34 nets touched

Fifteen of the 18 nets were split (three had a single load). Detailed
routing went 510, 27, 23, 3, 3, 0 violations. The variant was written as
``eco3`` and renamed ``eco``, and the sign-off configuration was pointed at
``eco3`` for its run and back afterwards::

    SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``eco2``
     - ``eco``
   * - Setup, func, slow / typical / fast
     - +17.0 / +100.1 / +140.8 ps
     - +16.7 / +100.0 / +140.8 ps
   * - Hold, func and shift, slow / typical / fast
     - +9.5 / +9.1 / +8.0 ps
     - +9.5 / +9.1 / +8.0 ps
   * - Setup, shift, slow / typical / fast
     - +720.2 / +774.9 / +805.3 ps
     - +720.2 / +774.9 / +805.3 ps
   * - Static drop
     - 1.57%
     - 1.57%
   * - Placed cells / standard-cell area
     - 13,790 / 1,695 um2
     - 13,807 / 1,698 um2
   * - Wire length
     - 220,930 um
     - 220,882 um

The scan shift simulation passed all 136 chains on the base, ``eco2`` and
``eco`` variants. ``scripts/layout_figures.tcl`` on ``eco``: SLVT 5.3% of
the top's cells, channels 3.11 to 3.31 um, the top's own area used at 9.4%
(pending). Flat timing of ``eco`` is flat-4 (``runs/flat_4.rst``).
