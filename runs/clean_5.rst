clean-5: ``make signoff`` of release 2.0 from a clean checkout
=============================================================

One run of ``make signoff`` (``scripts/signoff.sh``) in a fresh clone of the
repository with an empty ``build/``, on this machine (15 cores, 47 GB). Each
flow stage runs at a fixed thread count (6 for the partition, 5 for the
top), the partition on cores 0 to 5 and the top on 6 to 10. For part of the
time a CI trial and sign-off runs of the partition ran on cores 11 to 14.

The clone was made at ``ab08375`` (the ``SF_BLOCKS`` RTL change), and the
partition's layout (``make -C flow/psc_beam finish``, 44 minutes) and views
were built there first, as beam-route-10. The clone was then moved to
``9856148``, which changes the top's flow, the views' script and documents
but nothing that the partition's layout reads, and ``make signoff`` was
started at 16:19:33 UTC. Its partition layout step found the database up to
date (5 s), and its views step wrote the views again with the new script.
At 16:37, before any step that reads them, the clone was moved to
``0487c8b``, which changes only the testbench and the model. The
partition's sign-off had started before that, with the previous testbench.

Result
------

``make signoff`` ended with ``signoff: 13 passed, 3 failed`` after 14,122 s
(3 h 55 min):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``beam_layout``
     - PASS (up to date, see above)
     - 5
   * - ``beam_views`` (one corner a session)
     - PASS
     - 158
   * - ``beam_signoff`` (``--release -j 6``)
     - FAIL: bench, coverage, mutants and gatesim, each on the spectrum run
       of the previous testbench (``lane 3 buffer would hold 18 words``);
       every other check passed
     - 623
   * - ``beam_scan_shift``
     - PASS: 16 chains, 3,140 of 3,140 scan flip-flops
     - 37
   * - ``beam_floorplan`` (routed)
     - PASS: clock entry 10.1 and 2.2 um
     - 19
   * - ``top_layout``
     - PASS
     - 3,126
   * - ``top_eco`` (four rounds)
     - PASS
     - 6,775
   * - ``top_signoff`` (``--release -j 6``)
     - FAIL: record only (cell area and wire length against release 1.1's
       record); 28 checks passed
     - 1,222
   * - ``top_scan_shift``
     - PASS: 136 chains, 1,773 of 1,773 scan flip-flops
     - 565
   * - ``handoff``
     - PASS
     - 933
   * - ``hold_causes``
     - PASS: 856 partition, 354 top
     - 261
   * - ``flat_timing``
     - PASS
     - 955
   * - ``views_flat``
     - FAIL: outputs, ``scan_out`` and ``coef_armed`` (below)
     - 1,728
   * - ``layout_figures``
     - PASS
     - 1
   * - ``clock_slew``
     - PASS
     - 69
   * - ``fourstate``
     - PASS
     - 83

The two sign-off failures were answered after the run, in the main
checkout on the clone's layouts (``build/beam_flow`` and
``build/top_flow`` linked to the clone's), at ``6066da3``:

1. ``signoff run signoff/psc_beam.toml --record``, then ``--release``::

       SIGNOFF PASS psc_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

2. ``signoff run signoff/psc_top.toml --record`` wrote the top's figures.
   That run's partition sign-off stood in another folder, so its power
   figure left the partitions out (64.1 mW) and its ``levels`` check found
   no run of the partition; ``--record --only power`` then wrote the power
   figure again with the partition's run in place (140.0 mW).
3. ``signoff run signoff/psc_top.toml --release``::

       SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutants drew three survivors (28 of 30 and 19 of 20 caught), two of
them in the new ``SF_BLOCKS`` copy (the README lists them).

Flat timing
-----------

Both netlists with sign-off's parasitics (``scripts/flat_timing.sh``)::

    slow func PASS setup_wns_ps                       28.7
    slow func PASS hold_wns_ps                        29.3
    fast func PASS hold_wns_ps                         8.6
    fast shift PASS hold_wns_ps                        4.8
    slow func PASS core_clk_insertion_ps             559.6  limit <= 595
    slow func PASS core_clk_skew_ps                   77.2  limit <= 100
    slow func INFO core_clk_flop_skew_ps              58.0

and all 16 Gray buses within 500 ps (208.8 ps at worst, 74.5 ps of spread).
The lane clocks arrive at 284.3 to 284.7 ps with 14.4 ps of skew.

Views against flat timing
-------------------------

::

    views_flat: inputs setup slow: 40 pins, 0 skipped, flat minus view -0.3 to +28.2 ps
    views_flat: outputs setup slow: 848 pins, 88 skipped, flat minus view -23.4 to +49.6 ps
    views_flat: inputs hold fast: 40 pins, 0 skipped, flat minus view -0.0 to +2.1 ps
    views_flat: outputs hold fast: 848 pins, 88 skipped, flat minus view -26.3 to +23.5 ps

With the fast view's arcs on the earliest path, ``lane_ready`` and the data
outputs now agree with flat timing (on beam-route-8 they read -52.5 ps and
-8 to -18 ps). Of the 63 output pins still below -5 ps at the fast corner,
55 are ``scan_out`` bits and 8 are ``coef_armed``: long nets at the top,
which the view gives as a lumped load. The view's edge at the pin is then
slower than the routed net's (52.3 ps against 37.2 ps on
``u_beam6/scan_out[6]``), and its arrival later. At the slow corner the
same pins read the other way, flat later than the view (-23.4 ps on
``u_beam2/scan_out[0]``). The 88 skipped pins are the constant outputs
(``asm_data[31:25]``, ``reg_rdata[31:28]``). Flat timing itself passes, so
no path misses; the views' optimism on these pins stays an open item.

Layout figures
--------------

::

    ok    beam_slvt              16.5% SLVT (3027 of 18388 cells), limit 32%
    ok    beam_utilization       70.9% of the core (2993 of 4223 um2), started at 58%
    ok    top_slvt               7.8% SLVT (1353 of 17370 cells), limit 32%
    ok    top_utilization        57.6% of the own area (1849 um2 of cells and 5618 um2 of SRAMs in 12974 um2), started at 52%, at most 70%
    ok    top_channels           8 partitions, channels 1.20 to 1.20 um, at least 1.08 (two keep-outs), limit 12 um

The clock-tree slew check passed at every corner with no pin over its
limit (the top's register clock pins reach 56.6 ps at the typical corner,
on ``u_beam4/scan_clk``), and the four-state simulation of the RTL found no unknown control output
after reset.

Hold buffers by cause
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Largest causes
   * - ``psc_beam``
     - 856 (release 1.1: 3,357)
     - lane inputs 290, core-side inputs 217, chain hops across leaves 166,
       other register paths 165
   * - ``psc_top``
     - 354 (release 1.1: 1,347)
     - register bus and ``pclk`` 151 (release 1.1: 598), partition outputs
       into top registers 72, other register paths 63, chain hops 29, SRAM
       inputs 21

Not checked here
----------------

The views' clock edges were read again on this top's routed base
(``make clock-edges EDGE_VARIANT=base``): ``core_clk`` 23.0, ``scan_clk``
84.4 and ``lane_rclk`` 20.5 ps at the slow corner, against the 20.3, 83.4
and 20.6 ps at which the views were written. The views were not written
again at the new edges. The mutants of the top's sign-off drew three
survivors, listed in the README.
