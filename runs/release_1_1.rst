Release 1.1 status at hand-off
==============================

The README of release 1.1, as it stood at commit ``f73429a``, before release
1.2 (the spectrum ECO) replaced it. Its figures are release 1.1's and name
their runs.

Status
------


Release 1.1 is commit ``77b44c8``. One ``make signoff`` from a clean checkout
built both levels, signed them off under the release bars and ran every
own check (clean-3, ``runs/clean_3.rst``):
::

    SIGNOFF PASS psc_beam: 27 passed; ...   (signoff run signoff/psc_beam.toml --release)
    SIGNOFF PASS psc_top: 30 passed; ...    (signoff run signoff/psc_top.toml --release)
    signoff: 12 passed, 0 failed            (make signoff, 4 h 21 min)

The clone was fast-forwarded twice while the run went on, each time before
the steps whose flow files changed (``runs/clean_3.rst`` lists them). It
repeated the stage-by-stage build of top-route-6 byte for byte, to the
final database.

Release 1.1 counts every ``core_clk`` sink in the 100 ps skew window, the
SRAM clock pins included, and closes the top on partition views that carry
the OCV derates. Release 1.0's netlists fail that window (170.6 ps,
flat-10). Release 1.1 passes flat timing in both modes at both corners
(flat-11, ``runs/flat_11.rst``), with every ``core_clk`` sink within 64.4 ps
at 561.0 ps of insertion. The partition's views still read up to 9.5 ps
better than flat timing, against the 5 ps allowed. That row stays open in
``signoff/pending``, with its cause: the wire behind the partition's
``core_clk`` pin. A trial partition with a buffer beside that pin (views-2,
beam-route-4 and top-route-7, with the flow of commit ``4787845`` and
``BEAM_CLOCK_PORT_BUFFER=1``) brought the views to -0.4 to +23.0 ps, but
misses sign-off at both levels and is no release (see "Closed and
open"). The RTL has been frozen since commit ``aa42890``. Release 1.0 (commit ``7c26e21``, clean-1, ``runs/clean_1.rst``) is
the release before.

Rebuilds
~~~~~~~~


On one machine a rebuild of one commit has so far repeated exactly:
clean-1 rebuilt release 1.0's databases byte for byte, and clean-3
rebuilt release 1.1's top databases (placement, tree, routed base and
final) byte for byte as the stage-by-stage build had made them. The top's
global-route stage can, however, give one of two databases from the same
input, on this machine too (repeat-1, ``runs/repeat_1.rst``), and a second
machine of the same kind rebuilt ``02b9cfd`` with the other one. From there
its top differed within these figures, and its partition repeated exactly:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1
     - second machine
   * - Top setup, func, slow / typical
     - +15.8 / +105.1 ps
     - +15.6 / +103.0 ps
   * - Top hold, worst (shift, fast)
     - +9.9 ps
     - +9.2 ps
   * - Top placed cells / hold buffers
     - 12,513 / 886
     - 12,506 / 885
   * - Flat setup / hold, func, slow
     - +18.0 / +14.8 ps
     - +5.1 / +14.8 ps
   * - Flat setup / hold, shift, slow and fast
     - +421.4 / +14.8, +651.1 / +6.0 ps
     - +425.9 / +14.8, +651.6 / +7.8 ps
   * - ``core_clk`` insertion / skew (flip-flops, every sink)
     - 552.7 / 60.9 / 170.6 ps
     - 550.8 / 59.4 / 169.3 ps


Neither glibc's FMA and AVX2 code paths, address randomization nor a single
timing thread decides which of the two databases the stage gives. The
register write bus into the far partitions, whose flat setup moved by 13 ps
between the two builds, gets an 18 ps repair margin in release 1.1's last
two ECO rounds. In flat-11 its worst pin reads +33.1 ps
(``u_beam7/reg_wdata[0]``), and the worst path into any partition +26.9 ps
(release 1.0: +18.0 ps on clean-1, +5.1 ps on the second machine).

The figures below are release 1.1's (commit ``77b44c8``) where a row names
top-route-6, flat-11 or clean-3, and release 1.0's (clean-1, commit
``7c26e21``) otherwise; the partition's layout is the same in both releases
(beam-route-3). The top's release 1.1 figures come from top-route-6's third
try: its routed base from commit ``905dd56``, ECO rounds one and two from
commit ``c78c8ca``, rounds three and four from commit ``a8415d8``, and
sign-off and flat timing of the ``eco`` variant (figures recorded in
``runs/signoff.csv`` at commit ``f7f596c``). clean-3 rebuilt that top byte for
byte and printed the same sign-off and flat figures. Figures of the top rest on the partition's timing
views, and every figure that involves the SRAM rests on its typical-only
view, so they are estimates.

Targets and results
-------------------


.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Throughput
     - 4 core cycles per symbol and beam at most
     - 4.000
     - clean-1, sign-off bench
   * - Deskew read to east port
     - 14 cycles at most
     - 12 on every symbol of every run
     - clean-1, sign-off bench
   * - First SOSF, lanes 400 symbols apart at +-100 ppm
     - 100,000 cycles at most
     - 1,693 on RTL and on the final netlist (``doc/acceptance.rst``)
     - clean-3 and clean-1, bench and gate-level runs
   * - Partition sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS under the release bars, 27 checks
     - clean-3 (as beam-route-3)
   * - Top sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS under the release bars, 30 checks
     - clean-3 (as top-route-6 ``eco``)
   * - Die
     - at most 50,000 um2, 1.19 to 1.21
     - 242.028 x 201.69 um, 48,815 um2, 1.200
     - clean-3 and clean-1
   * - Partition setup / hold, func
     - 0 ps or better
     - slow +4.4 / +14.8 ps, typical +138.4 / +12.2 ps, fast +208.0 / +7.8 ps
     - beam-route-3
   * - Partition setup / hold, shift
     - 0 ps or better
     - slow +275.2 / +13.2 ps, typical +345.8 / +10.9 ps, fast +383.8 / +6.9 ps
     - beam-route-3
   * - Top setup / hold, func
     - 0 ps or better
     - slow +15.0 / +32.1 ps, typical +101.6 / +20.9 ps, fast +146.5 / +8.2 ps (estimate)
     - top-route-6 ``eco``
   * - Top setup / hold, shift
     - 0 ps or better
     - slow +722.4 / +18.4 ps, typical +803.8 / +14.5 ps, fast +844.6 / +8.2 ps (estimate)
     - top-route-6 ``eco``
   * - Flat setup / hold, func
     - 0 ps or better
     - slow +16.5 / +14.8 ps, fast +150.3 / +7.8 ps (release 1.0: +18.0 / +14.8, +153.5 / +7.8 ps)
     - flat-11 (top-route-6 ``eco``); flat-9
   * - Flat setup / hold, shift
     - 0 ps or better
     - slow +449.1 / +14.8 ps, fast +675.5 / +3.5 ps (release 1.0: +421.4 / +14.8, +651.1 / +6.0 ps)
     - flat-11 (top-route-6 ``eco``); flat-9
   * - ``core_clk`` insertion / skew over every sink, flat, slow
     - 595 / 100 ps at most
     - release 1.1: 561.0 / 64.4 ps (flip-flops 48.3 ps, SRAM clock pins -16.0 to +1.8 ps from the earliest flip-flop; at the fast corner 350.3 / 60.7 ps, SRAMs -5.6 to +5.0 ps, information); release 1.0: 552.7 / 170.6 ps, missed (flip-flops 60.9 ps, SRAMs 43.8 to 109.7 ps early)
     - flat-11 (top-route-6 ``eco``); flat-10 (clean-1)
   * - Lane clock insertion / skew, flat, slow
     - 595 / 80 ps at most
     - 267.2 to 267.7 ps / 11.4 ps
     - flat-11 (top-route-6 ``eco``), as in flat-9
   * - Gray buses, flat, slow
     - 500 ps, 150 ps spread
     - all 16 pass: 179.0 ps worst, 32.5 ps widest spread (``runs/gray_buses_slow.rpt``, flat-9)
     - flat-11 and flat-9
   * - Static drop
     - 1% partition, 2% top
     - 0.43% partition, 1.56% top (10.9 mV; feed points under an assumed chip M8 grid, estimate)
     - beam-route-3, top-route-6 ``eco``
   * - DRC markers beyond a stock block's
     - none
     - partition 0, top 0; sign-off drew 105 of the top's 525 windows, the rest were not checked
     - beam-route-3, top-route-6 ``eco``
   * - Partition utilization
     - 58% at the start
     - 58.0% synthesized, 73.8% routed
     - beam-route-3
   * - Top utilization of its own area
     - 52% at the start
     - 52.0% synthesized, 58.8% routed (own cells and SRAMs over the core less the partitions)
     - top-route-6 ``eco``
   * - Channels between partitions
     - 12 um at most
     - 1.20 um, free of top cells
     - top-route-6 ``eco``
   * - SLVT share
     - 32% of cells at most
     - partition 11.3%, top 7.1%
     - beam-route-3, top-route-6 ``eco``
   * - Scan chains
     - 300 flops at most, one clock domain each
     - partition: 16 chains of 194 to 199; top: 8 own chains of 84 to 242; all 136 shift-simulated on the routed netlists
     - beam-route-3, top-route-6 ``eco``
   * - Line and branch coverage
     - 90%
     - partition 100% and 100%, top 99.5% and 99.3%
     - release, clean-1
   * - Mutants
     - 26 of 30 and 14 of 20 caught
     - partition 29 of 30 and 20 of 20, top 29 of 30 by its own bench (30 with the extra bench) and 20 of 20
     - release, clean-1
   * - Partition size
     - 24,000 cells planned
     - 16,000 synthesized, 19,930 placed
     - beam-route-3
   * - Top size
     - 14,000 cells planned
     - 8,063 synthesized, 12,947 placed (1,347 hold buffers, against 886 in release 1.0)
     - top-route-6 ``eco``
   * - Power, func workload
     - none set
     - partition 9.44 mW, top 139.5 mW, of which 132.4 mW SRAMs and partitions (estimate)
     - beam-route-3, top-route-6 ``eco``


Closed and open
---------------


Closed:
- Specification (``doc/interface.rst``, ``doc/plan.rst``), review table
  (``doc/design_review.rst``, DR1 to DR30) and the acceptance run
  (``doc/acceptance.rst``), with its figure on RTL and on the final netlist.
- Full RTL of both levels, a bit-exact reference model, and an eleven-run
  self-checking testbench written from the specification, with an extra
  bench that watches the SRAM slots. Every earlier surviving mutant now has
  a test that catches it, except one that is equivalent.
- Constraints of both levels by clock and interface in ``func`` and ``shift``,
  with a written reason for every exception. Every port budget counts from
  the registers behind its ports, and flat timing prints each reference.
- The outline from both starting utilizations, with the die goals met.
- Release 1.0: both levels routed and signed off under the release bars;
  flat timing in both modes at both corners, the lane clock targets and
  the Gray buses met.
- Release 1.0: one ``make signoff`` from a clean checkout of ``7c26e21``
  rebuilt both levels, signed them off and ran every own check (clean-1:
  12 of 12 steps, the release figures repeated exactly). Release 1.0's
  netlists miss the ``core_clk`` window over every sink (170.6 ps).
- Release 1.1 (commit ``77b44c8``): the partition's derated views, the
  top's ``core_clk`` schedule (every sink within 64.4 ps, 561.0 ps of
  insertion), the ``uc_sync`` capture register within 8 ps of both port
  references, four ECO rounds with no slew pin over and no router
  violation, and flat timing in both modes at both corners (top-route-6,
  flat-11). ``runs/signoff.csv`` was recorded from top-route-6's databases.
  One ``make signoff`` from a clean checkout passed 12 of 12 steps with
  SIGNOFF PASS at both levels under ``--release`` (clean-3).
- Hand-off views of both levels (``make handoff``) written from the
  signed-off databases and read back (``scripts/handoff_check.sh``, 11 views
  a level, clean-3), and the integration notes (``doc/integration.rst``).
- Own checks, each shown failing on a bad input under ``tests/cases/``:
  four-state reset simulation, scan shift simulation, floorplan and scan
  targets, SLVT share, utilization and channels, flat timing (port
  reference, Gray bits, clock insertion, and skew over every sink, which
  release 1.0's netlists fail), and the hand-off read-back.

Open, or met only with a qualification:
- **Release 1.1's clean run.** clean-3 passed, but its clone was
  fast-forwarded twice during the run (to the fourth round's fix, and to
  the recorded figures). No RTL, constraint, flow or script file changed
  after a step had read it. The partition's sign-off had read
  ``runs/signoff.csv`` and ``signoff/pending``, which changed afterwards only
  in the top's rows and in the project row.
- **ECO setup repair.** In the fourth round OpenROAD's ``repair_timing``
  stopped on ``RSZ-0074`` on one net of the register write bus. It did so
  with rebuffering and without, with the net under dont_touch, and with
  the net marked for rerouting. The round now repairs again by upsizing
  and Vt swaps alone and says so; the cause in the resizer was not traced.
- **ECO router check.** ``eco_check.tcl`` reads slew, capacitance and the
  ``uc_sync`` clock, not the router's violations; sign-off's DRC reads the
  final GDS on the windows it draws.
- **Partition input buffers.** A ``BUFx4`` beside a partition pin drove the
  view's 25 fF pin with a 65 ps edge and cost the first ECO round 73.8 ps
  of setup on the register write bus; with ``BUFx12f`` the round lost
  20.4 ps, which the later rounds won back (+16.5 ps in the fourth
  round's final report).
- **Timing views against flat timing.** Missed in release 1.1: at least
  -5 ps is asked, and release 1.1's derated views read -9.5 to +18.3 ps
  (flat minus view) on the forty worst partition inputs of top-route-6's
  final netlists; seven pins are more than 5 ps optimistic (flat-11).
  Trials on the same netlists (views-2, ``runs/views_2.rst``) found the
  cause: the RC wire (105 um, 2.2 kohm, 20 fF) from the partition's
  ``core_clk`` pin to its clock multiplexer, which a view can give only as
  the pin's capacitance. A stronger top driver at the pin left the
  optimism (-11.1 and -10.7 ps), so flat-11's first reading of the cause
  was wrong; the wire scaled to 5% removed it (+0.2 to +27.5 ps). With a
  ``BUFx12f`` beside the pin (``BEAM_CLOCK_PORT_BUFFER=1``, beam-route-4) the
  views read +1.2 to +22.3 ps on top-route-7's routed base and -0.4 to
  +23.0 ps on its final netlists, within the -5 ps asked. It is no release:
  that partition misses sign-off's slew limit on 41 pins (forty on one
  net, 345.9 ps against 320); top-route-7, built from release 1.1's placed
  top, misses its own setup by 1.8 ps through the pessimistic view, the
  60 ps clock slew on one SRAM launch leaf (73.3 ps) and the LEF match; and
  neither was rebuilt clean. So the switch stays off. The row
  ``partition_views:flat_match`` stays in ``signoff/pending``. Release 1.0's views read -17.8 to +33.6 ps
  (``runs/flat_7.rst``).
- **Rebuilds across machines.** The top's global-route stage gives one of
  two databases from the same input (repeat-1); the cause was not found.
- **ECO router retry.** ``DRT-1231`` on a partition pin in release 1.0's
  first round made the retry take out the wires of all 418 nets of
  ``u_beam5``. The retry now takes out only the failing pin's net. It was
  not needed in any round of release 1.1's top-route-6, and the cause of
  the stop was not found.
- **Limits.** ``cells = 48000`` and ``cells = 28000`` in the locked limits are
  twice the planned 24,000 and 14,000. The locked limits give no shift-mode
  budgets for the functional ports; ``psc_top.toml`` adds them.
- **Verification.** The SRAM write-slot mutant is caught only by an extra
  bench, which a release does not count. The scrambler restart's reset term
  is equivalent (no test can catch it; reasoned, not proved).
- **Clock slew.** The SDC sets no clock-path slew limit; sign-off's own
  60 ps clock slew check passes (35.1 ps at the top's worst, top-route-6
  ``eco``).
