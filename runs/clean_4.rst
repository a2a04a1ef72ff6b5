clean-4: ``make signoff`` of release 1.2 from a clean checkout
==============================================================

One run of ``make signoff`` (``scripts/signoff.sh``), as one command, in a
fresh clone of the repository at ``3d30647`` with ``build/`` linked to an
empty folder, on this machine (15 cores, 47 GB). The clone was not moved
during the run. It rebuilt release 1.1 from the sources, signed it off with
its own checks and hand-off views, applied the spectrum ECO to release 1.1's
new partition database, signed off both ECO levels under the release bars,
and ran the own checks and the hand-off on the ECO design. Each flow stage
runs at a fixed thread count (6 for the partitions, 5 for the top), with the
release's partition and the ECO's layout on cores 0 to 5 and the top on
6 to 10 (the Makefiles' pins). For part of the time, a CI trial ran beside
it on cores 11 to 14. Nothing else ran on cores 0 to 10.

Commit ``a2f9f50`` (after ``3d30647``) changed ``eco/spectrum/view_compare.py``
while the run went on. The clone kept ``3d30647``'s script for its
``eco_view_compare`` step. The new rule was run on the clone's views and
margins afterwards, as the last section below says.

Result
------

``make signoff`` ended with ``signoff: 26 passed, 1 failed`` after 15,102 s
(4 h 11 min 42 s) of wall time, started at 14:20:38 UTC:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``beam_layout`` (``make -C flow/psc_beam finish``)
     - PASS
     - 2,438
   * - ``beam_views`` (``abstract``, one corner a session)
     - PASS
     - 147
   * - ``eco_synth`` (``make eco-synth``, the patched RTL), beside the release
     - PASS
     - 52
   * - ``beam_signoff`` (``signoff run --release -j 6``)
     - ``SIGNOFF PASS psc_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults``
     - 667
   * - ``beam_scan_shift``
     - PASS: 16 chains, 3,126 of 3,126 scan flip-flops, 0 failing
     - 39
   * - ``top_layout`` (``make -C flow/psc_top finish``)
     - PASS
     - 2,160
   * - ``eco_beam_layout`` (``make -C eco/spectrum fix``: stage, routed repair, fix), beside the top
     - PASS
     - 3,550
   * - ``eco_frozen`` (``make -C eco/spectrum frozen-check``)
     - PASS
     - 0
   * - ``eco_views`` (one corner a session, and ``lef_check.py``)
     - PASS; ``lef_check``: outline and pins equal, 12 obstruction rectangles reach beyond release 1.1's
     - 169
   * - ``eco_beam_signoff`` (``signoff run --release -j 6`` on cores 0 to 5)
     - ``SIGNOFF PASS psc_beam_spectrum: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults``
     - 705
   * - ``top_eco`` (the four ECO rounds, ``make -C flow/psc_top eco``)
     - PASS
     - 5,354
   * - ``top_signoff`` (``signoff run --release -j 6``)
     - ``SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - 866
   * - ``eco_view_compare`` (``make -C eco/spectrum compare``)
     - ``view_compare: PASS, 0 failures``
     - 129
   * - ``eco_top_gds`` (release 1.1's top GDS merged with the ECO partition's)
     - PASS
     - 7
   * - ``eco_top_signoff`` (``signoff run --release -j 6``)
     - ``SIGNOFF PASS psc_top_spectrum: 31 passed; not applicable: antenna, rebuilt, faults``
     - 934
   * - ``top_scan_shift`` (release 1.1), beside the ECO's top
     - PASS: 136 chains, 1,773 of 1,773 scan flip-flops, 0 failing
     - 449
   * - ``flat_timing`` (release 1.1)
     - ``flat_timing: PASS``
     - 734
   * - ``layout_figures`` (release 1.1)
     - ``LAYOUT FIGURES PASS``
     - 1
   * - ``fourstate`` (release 1.1's RTL)
     - PASS: 4,325 cycles clean (all), 1,366 (core reset)
     - 74
   * - ``handoff`` (``make handoff``, both levels, and the read-back)
     - ``handoff_check: PASS``
     - 576
   * - ``eco_beam_scan_shift``
     - PASS: 16 chains, 3,131 of 3,131 scan flip-flops, 0 failing
     - 26
   * - ``eco_top_scan_shift``
     - PASS: 136 chains, 1,773 of 1,773 scan flip-flops, 0 failing
     - 401
   * - ``eco_flat_timing``
     - ``flat_timing: PASS``
     - 734
   * - ``eco_handoff`` (``make eco-handoff``, both levels, and the read-back)
     - ``handoff_check: PASS`` (11 views a level)
     - 579
   * - ``eco_views_flat`` (``scripts/views_flat.sh`` on the ECO netlists)
     - FAIL, as expected: flat minus view over 40 pins -9.3 to +18.6 ps, against at least -5 ps
     - 793
   * - ``eco_layout_figures``
     - ``LAYOUT FIGURES PASS``: SLVT 11.9% and 7.1%, utilization 74.4% and 58.8%, channels 1.20 um
     - 1
   * - ``eco_fourstate`` (the patched RTL)
     - PASS: 4,325 cycles clean (all), 1,366 (core reset)
     - 69

Release 1.2 is therefore signed off by the project's rule: one
``make signoff`` from a clean checkout, with SIGNOFF PASS under the release
bars at every level, release 1.1's two and the ECO's two.

The one failed step is the project's own comparison of the partition's slow
view with flat timing, the row ``partition_views:flat_match`` of
``signoff/pending``, which is not a sign-off check. It read the figure of
spectrum-fix-3 again, pin for pin:

.. code-block:: text

   pin                              view_slack flat_slack difference  view_edge  flat_edge
   u_beam0/slot_start                     51.3       42.0       -9.3       46.5       46.8
   u_beam1/slot_start                     54.7       46.0       -8.7       41.6       41.7
   u_beam7/vec_data[18]                   46.8       40.1       -6.7       33.2       35.0
   u_beam7/reg_addr[6]                    30.8       25.8       -5.0       28.3      109.6
   views_flat: flat minus view over 40 pins: -9.3 to 18.6 ps

Its cause is release 1.1's (``runs/views_2.rst``), and it stays pending.

The run took 4 h 12 min, within the five hours set for it (the estimate
was about 4 h 45 min). The new order worked as written: the
ECO's layout and partition sign-off (4,476 s from ``eco_synth`` on) ended
while the top's ECO rounds still ran, and release 1.1's own checks and
hand-off (1,834 s) ran beside the ECO top's view comparison and sign-off.
The top's layout (2,160 s) and ECO rounds (5,354 s) took less than in
clean-3 (3,291 and 6,297 s), where other runs shared its cores.

What it repeated
----------------

Every design file that this run made is the same as in the main build, from
which the release 1.2 figures in the README come:

- Release 1.1's partition: ``6_final.v`` and ``6_final.def`` the same files,
  byte for byte; its four views (``psc_beam.lef`` and the three Liberty
  files) too. Its ``6_final.odb`` differs in 1,095 bytes from the global
  route's database on. The route guides of every net are the same, in the
  same order (dumped from both ``5_1_grt.odb`` files), and so are the DEF
  and netlist, so the difference is in the order of internal records, not
  in the design. The sign-off figures are equal: setup +4.436 ps, hold
  +6.888 ps, 9.4382 mW, ``record`` 18 of 18.
- Release 1.1's top: ``3_place.odb``, ``4_cts.odb``, ``base/6_final.odb``
  and the final ``eco/6_final.odb`` the same files, byte for byte, as
  clean-3's (its ``base/5_1_grt.odb`` differs, its routed database not).
  Sign-off: setup +15.0 ps, hold +8.2 ps, 139.51 mW, ``record`` 19 of 19.
- The ECO partition: the routed repair's and the fix's ``6_final.v`` and
  ``6_final.def``, the lists of new, removed and swapped cells, the stage's
  DRC report and the six view files (three Liberty, two LEF,
  ``lef_check.txt``) the same files as spectrum-fix-3's. Sign-off: setup
  +13.0 ps, hold +7.2 ps, 9.4881 mW, 16,055 synthesized cells, ``frozen``
  7 of 7, ``record`` 18 of 18.
- The ECO top: ``frozen`` 29 of 29, setup +6.1 ps, hold +8.2 ps,
  139.92 mW, ``record`` 19 of 19.
- Flat timing of the ECO design (slow / fast): ``func`` setup +9.0 /
  +150.3 ps, hold +14.3 / +7.9 ps; ``shift`` setup +445.9 / +673.1 ps,
  hold +14.3 / +2.3 ps; ``core_clk`` 561.0 ps of insertion and 64.4 ps
  over every sink; lanes 267.7 to 268.2 ps and 10.5 ps; sixteen Gray buses
  within 179.0 ps and 32.1 ps: the figures of spectrum-fix-3.
- Flat timing of release 1.1: ``func`` setup +16.5 / +150.3 ps, hold
  +14.8 / +7.8 ps; ``shift`` setup +449.1 / +675.5 ps, hold +14.8 /
  +3.5 ps: clean-3's figures. Layout figures of release 1.1: SLVT 11.3%
  and 7.1%, utilization 73.8% and 58.8%, channels 1.20 um.

The view comparison with the summed rule
----------------------------------------

``a2f9f50``'s ``view_compare.py`` (a pin's capacitance delay added to each
mode's worst setup change) was run afterwards on the clone's release 1.1
views, ECO views and margins: ``view_compare: PASS, 0 failures``. Its report
is the same as that of the main build, line for line, but for the folder
names; the margin files of the two builds differ only in the paths in their
headers.

What this run does not cover
----------------------------

- Sign-off's DRC drew a part of each level's windows, as in every earlier
  run; the others were not checked.
- Peak memory was not measured.
- The run was made once, on this machine.
