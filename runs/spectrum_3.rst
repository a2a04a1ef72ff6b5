spectrum-3: the ECO partition of release 1.2
=============================================

The third run of the ECO stage, at commit ``93ed7b3`` (scripts as at
``ffb326e``, with the RTL patch's ``SPECTRUM`` write decoded on its own),
in a build of its own with release 1.1's partition as clean-3 rebuilt it.
Its databases were then copied into the main build, where the sign-off and
the own checks ran on them. Release 1.2's figures come from this run.

Stage
-----

The patched netlist has 18 changed and 5 new registers, as before; the
copied cones have 231 gates (244 in spectrum-1 and -2).

.. code-block:: text

   spectrum: 231 cone cells copied, 231 new nets
   spectrum: 107 dead cells removed
   spectrum: 106 taps on release 1.1 nets that feed new cells
   spectrum: after placement, at the new cells' pins: setup -106.8 ps, hold -23.9 ps
   spectrum: after repair, at the new cells' pins: setup 24.8 ps, hold 13.2 ps
   spectrum: 353 cells added, 107 removed, 0 release 1.1 cells resized
   spectrum: DRT-1231 on u_elastic_buffer.g_entry\[0\].data\[54\]$_DFF_P_/SE: net net2130 taken out, routing again
   spectrum: routed, at the new cells' pins: setup -5.9 ps, hold 15.0 ps
   spectrum: after repair, at the new cells' pins: setup -5.5 ps, hold 15.0 ps
   spectrum: 17 cells added or resized by the routed repair, 44 nets to route again

The first session's router went 1793, 431, 413, 19, 1, 1, 0 violations,
the routed session's 393, 130, 127, 0. The routed session's own reading
(both corners on the flow's one SPEF, the flow's merged SDC) stayed at
-5.5 ps, since it only sizes and swaps Vt; sign-off's figures are below.
The first session took 28 minutes (06:37 to 07:05), the routed session 21,
the views 3, on six cores.

View comparison
---------------

``view_compare.py``: PASS, 0 failures, 449 pins and 1,474 arcs a corner.
The register port's pins, at the slow corner in ``func``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup check growth (ps)
     - Top's margin (ps)
   * - ``reg_wdata[6]``
     - +42.3 (spectrum-2: +67.5)
     - 48.4
   * - ``reg_addr[6]``
     - +26.3
     - 38.3
   * - ``reg_addr[4]``
     - +16.7
     - 26.3
   * - ``reg_addr[7]``
     - +10.8, and 6.52 fF more pin capacitance (13.5 ps at 2.07 ps a fF)
     - 38.4
   * - ``reg_wdata[0]``
     - +9.9
     - 36.2

The largest capacitance growth is at ``reg_addr[7]``, whose port net the
ECO kept by dont_touch: the router rerouted it among the new wires. The
capacitance and the setup check of one pin are judged apart, so a pin whose
both grow is not checked on their sum; at ``reg_addr[7]`` the sum is
24.3 ps against 38.4.

``lef_check.py``: outline and pins equal; the twelve obstruction
rectangles start at y = 0.031 um against release 1.1's 0.037 um.

Layout figures (``scripts/layout_figures.tcl``)
-----------------------------------------------

.. code-block:: text

   ok    beam_slvt              11.9% SLVT (2449 of 20645 cells), limit 32%
   ok    beam_utilization       74.4% of the core (3106 of 4174 um2), started at 58%
   ok    top_slvt               7.1% SLVT (1329 of 18616 cells), limit 32%
   ok    top_utilization        58.8% of the own area (1941 um2 of cells and 5618 um2 of SRAMs in 12863 um2), started at 52%, at most 70%
   ok    top_channels           8 partitions, channels 1.20 to 1.20 um, at least 1.08 (two keep-outs), limit 12 um

Release 1.1 read 11.3% and 73.8% for the partition.

Sign-off
--------

Both configurations ran with ``--record`` on the main build, side by side
(``taskset -c 0-5 ... psc_beam_spectrum.toml --record -j 6`` and
``taskset -c 6-13 ... psc_top_spectrum.toml --record -j 8``), which wrote
their rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL psc_beam_spectrum (not signed off): 27 passed; failed: slack; not applicable: macros, antenna, rebuilt, levels, faults, record
           fail setup/func/SS: -0.008543 ns (at least 0), reg_addr[3] to u_registers.reg_error$_SDFF_PN0_/D; 2 of 6274 endpoints miss, by 0.009989 ns in all
   SIGNOFF FAIL psc_top_spectrum (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
           fail psc_beam: no run of its own has judged this GDS; see 'signoff help levels'

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup / hold, func, slow
     - -8.5 / +14.3 ps
     - +3.8 / +32.1 ps
   * - Setup / hold, func, typical
     - +130.4 / +11.7 ps
     - +101.6 / +20.9 ps
   * - Setup / hold, func, fast
     - +200.0 / +7.9 ps
     - +146.5 / +8.2 ps
   * - Setup / hold, shift, slow
     - +271.6 / +14.1 ps
     - +700.7 / +17.8 ps
   * - Setup / hold, shift, typical
     - +343.0 / +11.4 ps
     - +770.6 / +14.5 ps
   * - Setup / hold, shift, fast
     - +381.4 / +7.2 ps
     - +807.6 / +8.2 ps
   * - ``frozen``
     - 353 added, 107 removed, 0 resized, 0 moved, 892 nets rerouted
     - no change on any layer
   * - DRC, static drop, power
     - 0 markers (36 of 57 windows), 0.43%, 9.49 mW
     - 0 markers, 0.92%, 64.0 mW (estimates)
   * - Coverage, mutants
     - lines and branches 100%, mutants 96.7%, control 100%
     - not in the top's figures

The partition's failing path starts at the port with sign-off's driver on
it (the port net 32.8 fF, a 112.7 ps edge) and runs through the new cone of
``reg_error``:

.. code-block:: text

   reg_addr[3] (in)                       0.7812
   input104/Y (BUFx12f_ASAP7_75t_SL)      0.8288
   spectrum_tap_11/Y (BUFx12f_ASAP7_75t_SL) 0.8508
   spectrum_cell_24/Y (OR3x1)             0.8884
   spectrum_cell_23/Y (OR3x2)             0.9384
   spectrum_cell_22/Y (OR2x6)             0.9716
   spectrum_cell_133/Y (AO21x2)           1.0057
   spectrum_cell_132/Y (AND5x2)           1.0494
   spectrum_cell_131/Y (NAND2x2)          1.0877   11.77 fF, 76.0 ps edge
   spectrum_cell_130/Y (AND4x2)           1.1490
   u_registers.reg_error$_SDFF_PN0_/D     1.1510   slack -0.0085

The routed session cannot buffer the 11.8 fF wire (``RSZ-0074`` with
buffering), and every gate on the path is already at its largest size. The
next step is a scripted fix on this routed database: a buffer on that wire,
placed and routed with the rest kept, and the view comparison again.

The top's setup fell from +15.0 ps (release 1.1) to +3.8 ps on the ECO
views, within the comparison's margins. Its ``levels`` check fails because
the partition's own sign-off fails.

Own checks
----------

``scripts/scan_shift_check.sh`` on the ECO partition: 16 chains, 3,131 of
3,131 scan flops, 0 failing (chains 11 to 15 carry one new flop each, 195
flops); on the top: 136 chains, 1,773 of 1,773, 0 failing.
``scripts/fourstate_check.sh --patch eco/spectrum/rtl.patch``: PASS, 4,325
and 1,366 cycles clean. The top's scan check stopped once at first with
"run the psc_beam check first", since it was started beside the partition's
check, and passed when run after it.

Flat timing, the views against flat, and the hand-off views
-----------------------------------------------------------

``scripts/flat_timing.sh`` on both levels' ECO sign-off netlists and SPEFs:
PASS in both modes at both corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - spectrum-3
     - Release 1.1 (flat-11)
   * - Setup / hold, func, slow
     - +7.6 / +14.3 ps
     - +16.5 / +14.8 ps
   * - Setup / hold, func, fast
     - +150.3 / +7.9 ps
     - +150.3 / +7.8 ps
   * - Setup / hold, shift, slow
     - +445.9 / +14.3 ps
     - +449.1 / +14.8 ps
   * - Setup / hold, shift, fast
     - +673.1 / +4.1 ps
     - +675.5 / +3.5 ps
   * - ``core_clk`` insertion / skew over every sink, slow
     - 561.0 / 64.4 ps
     - 561.0 / 64.4 ps
   * - Lane clocks, slow
     - 267.1 to 267.4 / 11.8 ps
     - 267.2 to 267.7 / 11.4 ps
   * - Gray buses, slow
     - 16 pass, 179.0 ps worst, 32.1 ps widest spread
     - 16 pass, 179.0 ps, 32.5 ps

Flat setup at the slow corner is +7.6 ps where the partition's own
sign-off reads -8.5 ps: flat timing drives the register port from the top's
own buffers, sign-off from its ``BUFx4`` port driver with a 32.8 fF port
net.

``scripts/views_flat.sh`` (the forty worst partition inputs, flat minus
view): -9.3 to +18.7 ps, against at least -5 ps, so the row
``partition_views:flat_match`` stays pending with this figure.

.. code-block:: text

   u_beam0/slot_start                     51.3       42.0       -9.3       46.5       46.8
   u_beam0/vec_data[19]                   43.5       35.6       -7.9       47.8       49.7
   u_beam7/vec_data[19]                   52.9       45.7       -7.2       36.6       38.5
   u_beam7/vec_data[18]                   46.7       40.0       -6.7       33.2       35.0
   u_beam7/reg_addr[6]                    12.6        7.6       -5.0       28.3      109.5

``make eco-handoff``: both levels' views written from the ECO databases into
``build/eco/spectrum/handoff/`` and read back, ``handoff_check: PASS``.

Not run: ``make signoff`` from a clean checkout for release 1.2, and the
release bars (``--release``) on either ECO configuration.
