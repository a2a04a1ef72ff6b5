beam-route-3: the partition on its shorter, wider outline
=========================================================

The partition rebuilt from synthesis on the outline that lets the die meet
its goals: 88 rows (23.76 um) by 186.624 um, at the same 58% start. Every
other setting is beam-route-2's. Synthesis gave the same 16,000 cells and
2,420.4 um2::

    Stripe: 2420.4 um2 of cells at 58%, 84 rows, die 0 0 186.624 23.760, core 1.296 0.540 185.328 23.220
    pins.tcl: 67 pins on M4 at x = 0.25, 236 slots at every 2 track(s)
    pins.tcl: 380 pins on M4 M6 at x = 186.374, 413 slots at every 2 track(s)

The 380 east pins still fit on every other M4 and M6 track, so no pin needed
the one-track spacing that the plan allowed. The floorplan check passed every
item on the placed database (placed cells and taps at 64.1% of the core,
11.7% SLVT, 16 chains of 194 to 199 flops). Global route had no overflow,
with M2 at 56.2% and M4 at 41.4%. Hold repair after the tree inserted 3,311
buffers. On 6 threads the flow took about 45 minutes from synthesis to GDS,
28 of them in detailed routing::

    [INFO DRT-0199]   Number of violations = 6656.
    [INFO DRT-0199]   Number of violations = 969.
    [INFO DRT-0199]   Number of violations = 655.
    [INFO DRT-0199]   Number of violations = 138.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 0.

The timing views were written from the routed database and its SPEF, one
corner a session, now with setup at a 100 ps input edge, hold at a sharp
edge and a 100 ps max_transition on each of the 327 data inputs
(``flow/common/timing_model.tcl``)::

    timing_model: .../psc_beam_slow.lib, setup at a 100 ps input edge, 1250 hold values from a sharp edge, 327 input limits

The supply feed points (``signoff/psc_beam.sources.toml``) were derived
again from the top's new grid (``make ir-sources``).

``signoff run signoff/psc_beam.toml --record`` ended::

    SIGNOFF PASS psc_beam: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - beam-route-2
     - beam-route-3
   * - Die
     - 176.256 x 25.11 um
     - 186.624 x 23.76 um
   * - Setup, func, slow / typical / fast
     - +5.6 / +139.7 / +206.2 ps
     - +4.4 / +138.4 / +208.0 ps
   * - Hold, func, slow / typical / fast
     - +7.4 / +7.5 / +5.4 ps
     - +14.8 / +12.2 / +7.8 ps
   * - Setup, shift, slow / typical / fast
     - +311.4 / not read / +403.1 ps
     - +275.2 / +345.8 / +383.8 ps
   * - Hold, shift, slow / typical / fast
     - +7.4 / +7.5 / +5.4 ps
     - +13.2 / +10.9 / +6.9 ps
   * - Static drop
     - 0.47%
     - 0.43% (3.0 mV)
   * - Cells placed / standard-cell area
     - 19,835 / 3,055 um2 (73.5%)
     - 19,930 / 3,066 um2 (73.8%)
   * - Clock latency / skew / slew (sign-off)
     - 359 / 54 ps / 31 ps
     - 385 / 23 ps / 30 ps
   * - Power, func workload
     - not recorded here
     - 9.44 mW
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20

The bench ran with the new ``superframe`` run and the ``lane_ready``
deadline check. The scan shift simulation of the routed netlist passed all
16 chains (3,126 of 3,126 flops) in 39 s.

The partition was then judged under the release bars, on the same
databases and with the bench of the surviving-mutant tests,
``signoff run signoff/psc_beam.toml --release -j 5`` (under 20 minutes on
five cores)::

    SIGNOFF PASS psc_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The record check, which compares the figures with ``runs/signoff.csv``,
passed as the 27th.
