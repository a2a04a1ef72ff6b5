Release 1.0
===========

The release run: ``signoff run --release`` at both levels, at commit
``a3b07f0`` with a clean working tree, on the databases that the flow had
built in ``build/``: beam-route-3 (``build/beam_flow``, ``base`` variant)
and top-route-5 (``build/top_flow``, ``eco`` variant). Both ran side by side,
each in a folder of its own::

    taskset -c 0-4,6-9 signoff run signoff/psc_top.toml --release -j 9 --out build/release/psc_top
    taskset -c 12-14 signoff run signoff/psc_beam.toml --release -j 3 --out build/release/psc_beam

Verdicts:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - psc_top
     - ``SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - 11 min 44 s (9 cores)
   * - psc_beam
     - ``SIGNOFF PASS psc_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults``
     - 20 min 23 s (3 cores)

The top's run compared its figures with the rows of ``runs/signoff.csv``
that its ``--record`` run had written just before on the same database
(``record``: 19 of 19 items within 2%).

The own checks on the same databases, each run by hand after the top's
sign-off, with the command that ``make signoff`` (``scripts/signoff.sh``)
runs for it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes at both corners (``scripts/flat_timing.sh``,
       flat-9)
     - PASS: every figure in ``runs/flat_7.rst``
   * - Scan shift simulation of the top (``scripts/scan_shift_check.sh
       psc_top``)
     - PASS: 136 chains, 1,773 of 1,773 top scan flip-flops traced
   * - Layout figures (``scripts/layout_figures.tcl``)
     - LAYOUT FIGURES PASS: utilizations, channels, SLVT shares
   * - Hand-off views (``make handoff``, both levels) and their read-back
       (``scripts/handoff_check.sh``)
     - handoff_check: PASS, 11 views a level
   * - Scan shift simulation of the partition (``scripts/scan_shift_check.sh
       psc_beam``, on beam-route-3's routed database)
     - PASS: 16 chains, 3,126 of 3,126 scan flip-flops, 0 failing
   * - Four-state reset simulation (``scripts/fourstate_check.sh``, RTL)
     - PASS: every control output known after reset (4,325 cycles of the full run, 1,366 of the core-reset run)
   * - Picture of the routed top (``make images``)
     - ``doc/images/psc_top_routed.png``

What the release does not cover:

- ``make signoff`` from a clean checkout was not run as one command for
  this run. The databases were built stage by stage: the partition at
  commit ``cdfdc6d`` (its views written again at ``3ae045a``, the only
  later change to its flow), and the top's ECO rounds one at a time
  (``runs/top_route_5.rst``). The later clean run of commit ``7c26e21``
  (clean-1, ``runs/clean_1.rst``) rebuilt the same databases in one chain
  and repeated every figure of this run.
- Every timing and power figure of the top rests on the partition's views
  and on the SRAM's typical-only view, so they are estimates. Flat timing
  (flat-9) reads the partitions' netlists and parasitics and passes.
- DRC ran on 105 of the top's 525 windows, the draw that sign-off makes;
  other windows were not checked.
