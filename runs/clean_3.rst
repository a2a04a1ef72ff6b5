clean-3: ``make signoff`` of release 1.1 from a clean checkout
==============================================================

One run of ``make signoff`` (``scripts/signoff.sh``), as one command, in a
fresh clone of the repository with ``build/`` linked to an empty folder,
on this machine (15 cores, 47 GB), with the Makefiles' cores (the
partition on 0 to 5, the top on 6 to 10). Each flow stage runs at a fixed
thread count (6 for the partition, 5 for the top).

The clone was made at ``baff1bb`` and fast-forwarded twice while the run
went on, each time before the steps whose flow files changed:

- to ``a8415d8`` (``flow/psc_top/eco.tcl`` only, the fourth ECO round's
  fallback after RSZ-0074) while the partition's sign-off ran, before the
  top's first step;
- to ``77b44c8`` (records, the top's rows of ``runs/signoff.csv``, the
  project row of ``signoff/pending``, documents) during the top's second
  ECO round, before the top's sign-off.

Between ``baff1bb`` and ``77b44c8`` no RTL, constraint, flow or script file
that the partition's steps read differs. ``runs/signoff.csv`` differs in
the top's rows only, and ``signoff/pending`` in its one project row. Every
file that the top's steps read is that of ``77b44c8``. Release 1.1 is
therefore commit ``77b44c8``. Its design and flow files are those of
``a8415d8``, and the RTL is frozen since ``aa42890``.

Other runs shared the machine for part of the time: sign-off, flat timing
and path reports of top-route-6 on cores 6 to 14, and a CI trial on ten
cores. So the times below are longer than on an idle machine (clean-1's top
layout took 1,730 s).

Result
------

``make signoff`` ended with ``signoff: 12 passed, 0 failed`` after
15,638 s (4 h 20 min 38 s of wall time):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``beam_layout`` (``make -C flow/psc_beam finish``)
     - PASS
     - 2,275
   * - ``beam_views`` (``abstract``, one corner a session)
     - PASS
     - 160
   * - ``beam_signoff`` (``signoff run --release -j 6``)
     - ``SIGNOFF PASS psc_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults``
     - 638
   * - ``beam_scan_shift``
     - PASS: 16 chains, 3,126 of 3,126 scan flip-flops, 0 failing
     - 30
   * - ``top_layout`` (``make -C flow/psc_top finish``)
     - PASS
     - 3,291
   * - ``top_eco`` (the four ECO rounds, ``make -C flow/psc_top eco``)
     - PASS
     - 6,297
   * - ``top_signoff`` (``signoff run --release -j 6``)
     - ``SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - 987
   * - ``top_scan_shift``
     - PASS: 136 chains, 1,773 of 1,773 scan flip-flops, 0 failing
     - 507
   * - ``flat_timing``
     - ``flat_timing: PASS``
     - 759
   * - ``layout_figures``
     - ``LAYOUT FIGURES PASS``
     - 1
   * - ``fourstate``
     - PASS: 4,325 cycles clean (all), 1,366 (core reset)
     - 76
   * - ``handoff`` (``make handoff``, both levels, and the read-back)
     - ``handoff_check: PASS`` (11 views a level)
     - 617

The whole chain of ``make -C flow/psc_top eco`` ran here in one go for the
first time: each round, with its mending passes, passed its strict check.
The first round's mending passes went from 32 slew pins to 2 and then 0,
and the fourth round's setup repair met RSZ-0074 on ``net7544`` and
repaired by upsizing and Vt swaps, as in top-route-6.

It repeated top-route-6's third try exactly. The top's placement
(``3_place.odb``), tree (``4_cts.odb``), routed base (``base/6_final.odb``)
and final database (``eco/6_final.odb``) are the same files, byte for
byte, as those of the stage-by-stage build; the
final SPEF differs in its header's date line, the GDS in its time stamp.
The partition's views are the same files as those that top-route-6 was
built on. So the figures of top-route-6 and flat-11 are clean-3's:

- psc_top: setup +15.0 ps slow, hold +8.2 ps fast (both ``func``; shift
  fast +8.2 ps), 8,063 synthesized and 12,947 placed cells, 1,776.0 um2,
  139.51 mW, drop 1.56% (estimate); ``record``: 19 of 19 items within 2%
  of ``runs/signoff.csv``; ``drc``: 105 of the die's 525 windows drawn, no
  marker judged.
- psc_beam: the figures of release 1.0 (beam-route-3: setup 4.436 ps,
  hold 6.888 ps, 9.4382 mW), ``record`` 18 of 18 items.
- Flat timing (slow / fast): ``func`` setup +16.5 / +150.3 ps, hold
  +14.8 / +7.8 ps; ``shift`` setup +449.1 / +675.5 ps, hold +14.8 /
  +3.5 ps; ``core_clk`` 561.0 ps insertion and 64.4 ps over every sink
  (flip-flops 48.3 ps, SRAMs -16.0 to +1.8 ps); lanes 267.2 to 267.7 ps
  and 11.4 ps; sixteen Gray buses within 179.0 ps and 32.5 ps.
- Layout figures: SLVT 11.3% and 7.1%, utilizations 73.8% and 58.8%,
  channels 1.20 um.

What this run does not cover
----------------------------

- The partition's views against flat timing: ``scripts/partition_inputs.tcl``
  is not a step of ``make signoff``. It was run on top-route-6's sign-off
  netlists, which this run repeats, and misses its -5 ps (flat-11:
  -9.5 to +18.3 ps). The row stays in ``signoff/pending``.
- Sign-off's DRC drew 105 of the top's 525 windows; the others were not
  checked.
- Peak memory was not measured.
