spectrum-fix: the last setup misses of the ECO partition
========================================================

spectrum-3's partition missed setup by 8.5 ps at sign-off, on the register
port's paths into ``u_registers.reg_error`` (``runs/spectrum_3.rst``). The
fix is a third session on that routed and extracted database,
``eco/spectrum/fix.tcl`` (``make -C eco/spectrum fix``), which now follows
the routed repair in every build. The routed repair's variant became
``spectrum_repair``, and the fix writes the final variant ``spectrum``. The
three runs below all started from spectrum-3's ``spectrum_repair`` database
in the main build, on six cores. The committed ``fix.tcl`` (``3763563``)
differs from the one that built spectrum-fix-3 only in two comments.

Cause
-----

The flow's own timing (both corners in one session, the flow's SDC) read
the routed repair's database like this:

.. code-block:: text

   spectrum: routed repair: setup -6.0 ps, hold 7.9 ps, 0 slew and 0 capacitance pins over
   spectrum: under 15 ps: u_registers.reg_error$_SDFF_PN0_/D at -6.0 ps
   spectrum: under 15 ps: u_registers.reg_rdata[25]$_SDFF_PN0_/D at 1.1 ps
   spectrum: under 15 ps: u_registers.reg_rdata[19]$_SDFF_PN0_/D at 8.1 ps
   spectrum: under 15 ps: u_registers.reg_rdata[22]$_SDFF_PN0_/D at 8.4 ps

Two things cost the register port its margin:

* ``reg_error``'s new cone is nine gates deep from the port. Every gate is
  SLVT and most are at their largest size. Its inputs come through taps,
  each about 20 to 28 ps, and the last two gates sit 50 um apart, with a
  NAND2 driving the wire (76 ps edge).
* The ``reg_rdata`` paths are release 1.1's own. They lost about 6 ps
  against release 1.1's sign-off (+4.4 ps at ``reg_rdata[25]``) because
  the router changed the wires around them: the port net of
  ``reg_addr[3]`` grew by 1.0 fF, the taps added their pins to the nets
  behind the port buffers, and the reference register of the port budgets
  moved (``u_assembler.last_block[8]`` at 331.6 ps in release 1.1,
  ``u_precoder.active_bank[159]`` at 337.2 ps in spectrum-3), with the
  capture clock moving almost as much.

The routed repair only sizes and swaps Vt (buffering stopped it with
``RSZ-0074``), and every new gate on the path was already SLVT.

Runs
----

Each run is the whole fix session from the same start, followed by the
flow's fill, final report and GDS (about 35 minutes, of which 19 are
detailed routing).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``reg_error``, flow
     - Worst setup, sign-off, func, slow
   * - start
     - spectrum-3's routed repair
     - -6.0 ps
     - -8.5 ps (spectrum-3)
   * - spectrum-fix-1
     - Vt swaps to 10 ps (4 release 1.1 cells), a ``BUFx6f`` behind
       ``spectrum_cell_131``
     - -4.4 ps
     - not run
   * - spectrum-fix-2
     - Vt swaps to 15 ps (13 cells), the first gate on the worst path off
       its tap, the buffer
     - -1.1 ps
     - -0.2 ps (``--only timing``), from ``reg_addr[6]``
   * - spectrum-fix-3
     - every new pin under 15 ps off its tap (three), the swaps, the buffer
     - +12.9 ps
     - +13.0 ps

spectrum-fix-1's buffer gained only 1.6 ps. The NAND2 was faster (16.8
against 38.3 ps), but the buffer added 22.4 ps, and the AND4 at the far end
still took 58.8 ps, since the 50 um wire slows the edge at its pin as well.

.. code-block:: text

   spectrum_cell_131/Y (NAND2x2_ASAP7_75t_SL)      1.34 fF  24.7 ps  16.8 ps
   spectrum_fix_05691/Y (BUFx6f_ASAP7_75t_SL)     12.32 fF  28.3 ps  22.4 ps
   spectrum_cell_130/Y (AND4x2_ASAP7_75t_SL)       6.14 fF  47.8 ps  58.8 ps

In spectrum-fix-2 the first gate of the cone, ``spectrum_cell_24``
(``OR3x1``), took ``reg_addr[3]`` from ``net103`` directly, and the worst
path moved to its next input, ``reg_addr[6]`` through ``spectrum_tap_12``,
within 3 ps of the first. The three inputs of that gate arrive together, so
spectrum-fix-3 takes every new pin under the target off its tap:

.. code-block:: text

   spectrum: 13 cells swapped to a faster Vt
   spectrum: spectrum_cell_24/C at -3.4 ps goes onto net106, whose other loads are at 19.8 ps
   spectrum: spectrum_cell_140/C at 7.2 ps goes onto net106, whose other loads are at 19.8 ps
   spectrum: spectrum_cell_24/B at -6.0 ps goes onto net103, whose other loads are at 15.6 ps
   spectrum: spectrum_cell_131/Y: 76.0 ps edge onto spectrum_net_131, loads up to 51.0 um away
   spectrum: 3 gates moved off their taps, 1 buffers inserted
   spectrum: fixed and extracted: setup 12.9 ps, hold 7.9 ps, 0 slew and 0 capacitance pins over

The router went 155, 96, 96, 1, 0 violations. The thirteen swapped cells
are release 1.1's gates and buffers on the ``reg_rdata`` and
``u_precoder.vector[19]`` paths (``swapped_cells.txt`` in the variant's
results), among them the hold buffer ``hold4565``, which keeps more than
the flow's 10 ps of hold. Their footprint, pins and wires are unchanged, so
``frozen`` counts them as resized, and placement passes.

View comparison
---------------

``view_compare.py`` on spectrum-fix-3's views: PASS, 0 failures. Moving the
gates off the taps made the ECO's paths from the register port shorter
than before, so the views there improved:

.. list-table::
   :header-rows: 1

   * - Pin, func, slow
     - spectrum-3 (ps)
     - spectrum-fix-3 (ps)
     - Top's margin (ps)
   * - ``reg_wdata[6]``
     - +42.3
     - +40.3
     - 48.4
   * - ``reg_addr[6]``
     - +26.3
     - +8.2
     - 38.3

``reg_wdata[6]`` keeps the least margin, 8.1 ps. ``reg_addr[5]`` grew by
16.7 ps and its pin capacitance by 2.74 fF (5.7 ps at 2.07 ps a fF, judged
apart at the time) against 35.0 ps. ``view_compare.py`` now also adds a
pin's capacitance delay to each mode's worst setup change (see "Later
checks" below). ``reg_addr[3]``, which carried the failing paths,
is now 10.7 ps better than in release 1.1's view.

``lef_check.py``: PASS, outline and pins equal. The twelve obstruction
rectangles, all of one extent, still start at y = 0.031 um against release
1.1's 0.037 um.

Partition sign-off
------------------

``signoff run signoff/psc_beam_spectrum.toml --record -j 6`` on cores 0 to
5, with the pending row still in place: SIGNOFF FAIL, 27 passed, and
``slack`` failed only on its pending item, since nothing failed under the
row ``psc_beam_spectrum:slack``. The row was then removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - spectrum-3
     - spectrum-fix-3
   * - Setup / hold, func, slow
     - -8.5 / +14.3 ps
     - +13.0 / +14.3 ps
   * - Setup / hold, func, typical
     - +130.4 / +11.7 ps
     - +136.1 / +11.6 ps
   * - Setup / hold, func, fast
     - +200.0 / +7.9 ps
     - +200.5 / +7.9 ps
   * - Setup / hold, shift, slow
     - +271.6 / +14.1 ps
     - +271.6 / +11.1 ps
   * - Setup / hold, shift, typical
     - +343.0 / +11.4 ps
     - +343.0 / +10.0 ps
   * - Setup / hold, shift, fast
     - +381.4 / +7.2 ps
     - +381.4 / +7.2 ps
   * - ``frozen``
     - 353 added, 107 removed, 0 resized, 0 moved
     - 354 added, 107 removed, 13 resized, 0 moved
   * - Power, static drop, wire
     - 9.49 mW, 0.43%, 108,403 um
     - 9.49 mW, 0.43%, 108,426 um

``signoff run signoff/psc_beam_spectrum.toml --release -j 6`` then gave:

.. code-block:: text

   SIGNOFF PASS psc_beam_spectrum: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

``mutants`` caught every mutant of its draw but one, the equivalent
scrambler reset term (``'!srst_n' stuck at 0 in '!srst_n || restart'``),
and ``drc`` ran on 36 of the die's 57 windows, with no marker beyond a
stock block's rules.

Top sign-off
------------

``make -C eco/spectrum top`` merged the top's GDS again with the fixed
partition's. ``signoff run signoff/psc_top_spectrum.toml --release -j 8``
with the row ``psc_top_spectrum:levels`` removed passed 30 checks and
failed ``record``:

.. code-block:: text

   fail power_mw: 139.92, recorded as 64.01 (within 1.28)

With the partition's own sign-off passing, ``levels`` now counts each
partition copy with its own run's power. spectrum-3's top record (64.0 mW,
0.92% static drop) had left the partitions out, since their sign-off had
failed; release 1.1's top read 139.5 mW and 1.56%. ``--only power
--record`` wrote 139.92 mW, and the release run was made again:

.. code-block:: text

   SIGNOFF PASS psc_top_spectrum: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - spectrum-3
     - spectrum-fix-3
   * - Setup / hold, func, slow
     - +3.8 / +32.1 ps
     - +6.1 / +32.1 ps
   * - Setup / hold, func, fast
     - +146.5 / +8.2 ps
     - +146.5 / +8.2 ps
   * - Setup / hold, shift, slow
     - +700.7 / +17.8 ps
     - +700.7 / +17.8 ps
   * - Setup / hold, shift, fast
     - +807.6 / +8.2 ps
     - +807.6 / +8.2 ps
   * - Power, static drop
     - 64.0 mW, 0.92% (partitions left out)
     - 139.9 mW, 1.57% (estimates)
   * - ``frozen``
     - no change on any layer
     - no change on any layer

Own checks
----------

* ``scripts/scan_shift_check.sh``: partition 16 chains, 3,131 of 3,131
  scan flops, 0 failing; top 136 chains, 1,773 of 1,773, 0 failing.
* ``scripts/layout_figures.tcl``: partition SLVT 11.9% (2,463 of 20,646
  cells), utilization 74.4%; top SLVT 7.1%, 58.8% of its own area,
  channels 1.20 um.
* ``scripts/flat_timing.sh`` on both levels' sign-off netlists and SPEFs:
  PASS. func slow +9.0 / +14.3 ps (spectrum-3: +7.6 / +14.3), func fast
  +150.3 / +7.9 ps, shift slow +445.9 / +14.3 ps, shift fast +673.1 /
  +2.3 ps (spectrum-3: +4.1), on a top path from ``scan_in[135]`` into
  ``u_apb_bridge.hold_wdata[8]``. ``core_clk`` 561.0 / 64.4 ps, lane clocks
  267.7 to 268.2 / 10.5 ps, all 16 Gray buses within their bounds.
* ``scripts/views_flat.sh``: -9.3 to +18.6 ps, so
  ``partition_views:flat_match`` stays pending with this figure.
* Not run again: the four-state simulation, since the RTL patch is
  spectrum-3's.

Rebuild from a clean clone
--------------------------

To see that the committed scripts give this design again, a fresh clone at
``05d6f4c``, with ``build/`` linked to a new folder that held only copies
of release 1.1's databases, views and sign-off folders from the main build,
ran the ECO's steps of ``make signoff`` in their former order (eco_synth
to eco_handoff), with the ECO's layout on cores 8 to 13 and six threads, as
before. ``eco_synth`` passed in 88 s, ``eco_beam_layout`` (stage, routed
repair, fix, each with the flow's fill, report and GDS) in 5,157 s,
``eco_frozen`` and ``eco_views`` after it. The stage's, the routed
repair's and the fix's reports equal spectrum-3's and spectrum-fix-3's
line for line, and the final database, netlist, DEF and cell lists are
the same files, byte for byte, as those that were signed off; the SPEF
differs only in its date line.

The clone's later steps then passed as well: ``eco_view_compare`` (184 s),
``eco_top_gds``, ``eco_beam_signoff`` (993 s, ``SIGNOFF PASS
psc_beam_spectrum: 29 passed``), ``eco_beam_scan_shift`` (57 s, 3,131 of
3,131 flops) and ``eco_top_signoff`` (1,446 s, ``SIGNOFF PASS
psc_top_spectrum: 31 passed``), with the same figures as the main build's.
The clone's last steps (the top's scan check, flat timing, the views
against flat, layout figures, four-state and hand-off) were still running
when this record was written and are not counted here. This was not
``make signoff``: release 1.1 was copied, not rebuilt.

Later checks on spectrum-fix-3's views and layout
-------------------------------------------------

Two open questions of this record were taken up afterwards on the same
files, with no change to the design.

* **Capacitance and setup together.** ``view_compare.py`` judged a pin's
  capacitance growth and its setup change apart. It now also fails a pin
  whose worst setup change in a mode plus the delay of its capacitance
  growth exceeds that mode's margin. Run again on spectrum-fix-3's views
  (``make -C eco/spectrum compare``): PASS, 0 failures. The tightest pins
  by the sum, at the slow corner in ``func``, are ``reg_wdata[6]``
  (40.3 + 2.8 ps against 48.4, 5.3 ps left), ``reg_addr[4]`` (15.3 + 2.2
  against 26.3, 8.8 left) and ``reg_addr[5]`` (16.7 + 5.7 against 35.0,
  12.6 left). ``make -C eco/spectrum view-compare-fault`` now also makes a
  view with ``reg_addr[5]``'s setup 25 ps later and its capacitance 6 fF
  larger, each within 35.0 ps alone: the new rule fails it with one
  failure (``worst change +25.00 ps ... and capacitance growth 12.42 ps
  together exceed the top's margin 35.00 ps``), and the former script
  passed it.
* **The LEF's lower obstructions.** In the final DEF of this partition the
  only signal wires below y = 60 nm belong to two new nets,
  ``spectrum_net_77`` (M2 from x = 173.8 to 179.7 um, M3 up from it, two
  M2-M3 vias) and ``spectrum_net_83`` (M2 from 171.1 to 173.3 um), all on
  the track at y = 45 nm. Release 1.1's lowest wires are at 60 nm (M3 to
  M5, ``beam_index[0]``) and 117 nm on M2. The abstract writer gives every
  layer one rectangle over all shapes, so these two nets lower all twelve
  rectangles by 6 nm. The ECO's routing had no blockage to hold it inside
  release 1.1's envelope. The top keeps release 1.1's LEF, and the top's
  DRC on the merged GDS passed.
