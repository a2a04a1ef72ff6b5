beam-route-2: the partition signed off
======================================

The partition of beam-route-1 rebuilt from its floorplan with the fixes that
that run's sign-off called for: M1 and M2 rails under the M5 straps, repair to
80% of the slew and capacitance limits with 15 ps of setup margin, and a
buffer on every scan port. Synthesis was run again and gave the same 16,000
cells. On 6 threads the flow took about 50 minutes from synthesis to GDS, 28 of them in detailed
routing::

    [INFO DRT-0199]   Number of violations = 6541.
    [INFO DRT-0199]   Number of violations = 832.
    [INFO DRT-0199]   Number of violations = 707.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 0.

Global route had no overflow, with M2 at 59.2% (56.1% before, the M2 rails
taking their tracks) and M4 at 42.9%. Hold repair after the tree inserted
3,251 buffers and scan stitching 32 port buffers.

``signoff run signoff/psc_beam.toml --record`` ended::

    SIGNOFF PASS psc_beam: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - beam-route-1
     - beam-route-2
   * - Setup, func, slow / fast
     - -8.1 / +215.4 ps
     - +5.6 / +206.2 ps
   * - Hold, func, slow / fast
     - +16.2 / +7.1 ps
     - +7.4 / +5.4 ps
   * - Setup, shift, slow
     - +309.6 ps
     - +311.4 ps
   * - Hold, shift, slow / fast
     - +16.2 / +7.1 ps
     - +7.4 / +5.4 ps
   * - Static drop
     - 1.08% (VSS)
     - 0.50% (3.5 mV)
   * - DRC markers judged
     - 27 (V1.S.3)
     - 0
   * - Slew misses
     - 3
     - 0
   * - Scan ports without a buffer
     - 8
     - 0
   * - Cells placed / standard-cell area
     - 19,866 / 3,059 um2
     - 19,835 / 3,055 um2 (73.5% of the core)
   * - Clock latency / skew / slew (sign-off)
     - 354 / 55 ps / 31 ps
     - 359 / 54 ps / 31 ps
   * - Power, func workload
     - 9.39 mW
     - 9.47 mW

The hold margin at the fast corner, 5.4 ps, is what flat timing of the top
reads inside every partition copy. The scan shift simulation on the routed
netlist passed all 16 chains (194 to 199 flops each, 3,126 scan flops). The
views for the top were written from this database.

Sign-off again with the top's denser grid
-----------------------------------------

The top's M7 straps went from a 10.8 um to a 5.4 um pitch (top-route-2), so
the partition's feed points, where those straps cross its M6 supply pins,
doubled (``make ir-sources``, ``signoff/psc_beam.sources.toml``). The
partition's layout is unchanged. The whole ``signoff run
signoff/psc_beam.toml --record`` on the same database ended::

    SIGNOFF PASS psc_beam: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

with the same timing figures and a static drop of 0.47% (3.3 mV) in place
of 0.50%.
