clean-1 and clean-2: ``make signoff`` from a clean checkout
===========================================================

Two runs of ``make signoff`` (``scripts/signoff.sh``), each in a fresh
clone of the repository with ``build/`` linked to an empty folder, as one
command, side by side on this machine (15 cores, 47 GB):

- **clean-1**, commit ``7c26e21`` (the design and flow of release 1.0,
  commit ``a3b07f0``, with later records). The partition ran on cores 0 to
  5 and the top on 6 to 10, the Makefiles' defaults.
- **clean-2**, commit ``a2e2852``: the same, with the partition's views
  written with the OCV derates and the top's clock edges
  (``runs/views_1.rst``). Started 45 minutes after clean-1, with
  ``CPUS=0-5`` for both levels.

Each flow stage runs at a fixed thread count (6 for the partition, 5 for the
top), whatever cores it is given.

clean-1: release 1.0 rebuilt
----------------------------

``make signoff`` ended with ``signoff: 12 passed, 0 failed`` after
12,354 s (3 h 25 min 54 s of wall time, 8.2 GB peak resident set of one
process):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``beam_layout`` (``make -C flow/psc_beam finish``)
     - PASS
     - 2,291
   * - ``beam_views`` (``abstract``)
     - PASS
     - 67
   * - ``beam_signoff`` (``signoff run --release -j 6``)
     - ``SIGNOFF PASS psc_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults``
     - 599
   * - ``beam_scan_shift``
     - PASS: 16 chains, 3,126 of 3,126 scan flip-flops, 0 failing
     - 30
   * - ``top_layout`` (``make -C flow/psc_top finish``)
     - PASS
     - 1,730
   * - ``top_eco`` (the four ECO rounds, ``make -C flow/psc_top eco``)
     - PASS
     - 4,721
   * - ``top_signoff`` (``signoff run --release -j 6``)
     - ``SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - 975
   * - ``top_scan_shift``
     - PASS: 136 chains, 1,773 of 1,773 scan flip-flops, 0 failing
     - 508
   * - ``flat_timing``
     - ``flat_timing: PASS``
     - 845
   * - ``layout_figures``
     - ``LAYOUT FIGURES PASS``
     - 1
   * - ``fourstate``
     - PASS: 4,325 cycles clean (all), 1,366 (core reset)
     - 75
   * - ``handoff`` (``make handoff``, both levels, and the read-back)
     - ``handoff_check: PASS``
     - 512

It rebuilt release 1.0 exactly. The partition's ``3_place.odb`` and the
top's ``3_place.odb`` and ``4_cts.odb`` are the same files, byte for byte,
as those of the stage-by-stage build; the partition's SPEF and the final
``eco`` top's SPEF differ from them only in the date line of the header.
Both sign-off runs printed the same figures as the release run
(``runs/release_1_0.rst``), among them:

- psc_beam: setup 4.436 ps, hold 6.888 ps, 16,000 synthesized cells,
  4,434.2 um2, 9.4382 mW;
- psc_top: setup 15.789 ps, hold 9.908 ps, 8,063 synthesized cells,
  48,815 um2 at an aspect of 1.2, 139.31 mW, and ``record``: 19 of 19
  items within 2% of ``runs/signoff.csv``.

Flat timing read the figures of flat-9, to the tenth of a ps: func setup /
hold +18.0 / +14.8 ps slow and +153.5 / +7.8 ps fast, shift +421.4 / +14.8
ps slow and +651.1 / +6.0 ps fast; ``core_clk`` 552.7 ps insertion and
60.9 ps skew over the flip-flops, the lane clocks 267.2 to 267.7 ps and
11.4 ps, all sixteen Gray buses within 179.0 ps and 32.5 ps. The layout
figures are those of the README: SLVT 11.3% and 7.4%, utilizations 73.8%
and 58.4%, channels 1.20 um.

``scripts/signoff.sh`` gives flat timing no run name, so its Gray report
calls the run ``unnamed``. ``runs/gray_buses_slow.rpt`` was written by
``scripts/flat_timing.sh`` again, with ``FLAT_RUN=clean-1``, on clean-1's
sign-off netlists and SPEFs after the run; apart from that name it is the
same file as clean-1's own report.

clean-2: the derated views
--------------------------

Every partition step passed as in clean-1 (the partition's layout is the
same; its views differ). The top's layout and its four ECO rounds passed
as steps, but the ECO rounds did not close hold, and sign-off failed:

``SIGNOFF FAIL psc_top (not signed off): 27 passed; failed: slack, electrical, record``

- ``slack``: hold, fast corner, ``uc_sync`` into
  ``u_slot_timer.strobe``: -2.3 ps in ``func`` and -11.8 ps in ``shift``.
  The first ECO round found hold at -31.6 ps on this path and repaired it
  to -20.6 ps ("Unable to repair all hold checks within margin"); the later
  rounds left it there. Against the ``uc_sync`` port reference (the top's
  port registers), the capturing flip-flop's clock came 75.1 ps after the
  reference at the fast corner in clean-2's first round, and 44.5 ps in
  clean-1's. In sign-off's netlists at the fast corner (``sta``, ``func``),
  clean-2's tree has one more delay buffer at the root of the register
  tree (``delaybuf_8_core_clk``, about 14 ps), as the top balances its
  registers against the partitions' longer insertion in the new views; the
  reference register moved from 285.1 to 301.7 ps. The flip-flop's own
  leaf, ``clkbuf_leaf_43_core_clk_root_regs``, takes 78.7 ps there against
  18.2 ps for its leaf in clean-1, so its clock arrives at 370.0 ps against
  324.9 ps. Why the tree builder made that leaf so slow was not traced.
- ``electrical``: a 117.7 ps edge (slow) on ``u_beam3/vec_data[86]``
  against the view's 100 ps input limit; the ECO rounds reported one slew
  pin over from the second round on and did not repair it.
- ``record``: the hold figure, -11.8 ps against the recorded +9.9 ps.

Setup at the top was +18.5 ps (clean-1: +15.8 ps). The later steps ran
on, and flat timing (which reads netlists and SPEFs, not views) failed on
the same path: hold -4.1 ps (``func``) and -14.7 ps (``shift``) at the fast
corner, ``uc_sync`` into ``u_slot_timer.strobe``; setup +15.6 ps slow
``func``, ``core_clk`` 555.1 ps insertion and 42.1 ps skew over the
flip-flops (clean-1: 60.9 ps). The miss is the top's own, not an artefact of
the views. The commit was reverted
(``e9f19fa``): the flow and design files of the main branch are again those
of clean-1. The derated views stand as an attempt in ``runs/views_1.rst``.
