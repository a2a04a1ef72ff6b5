flat-3: flat timing of the top after its second ECO round
==========================================================

``scripts/flat_timing.sh`` on the sign-off netlists and SPEFs of
beam-route-2 and of top-route-2's second-round variant (written as ``eco``,
now ``eco2``), which signed off (``SIGNOFF PASS psc_top``). flat-2, on top-route-2's base variant, is in
``runs/top_route_2.rst``.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - flat-1 setup / hold (ps)
     - flat-3 setup / hold (ps)
     - Violating endpoints in flat-3 (setup / hold)
   * - slow, func
     - -37.7 / +7.0
     - -2.9 / +7.4
     - 2 / 0
   * - slow, shift
     - +445.9 / -83.3
     - +447.4 / +7.4
     - 0 / 0
   * - fast, func
     - +107.5 / -0.0
     - +134.4 / +5.4
     - 0 / 0
   * - fast, shift
     - +679.3 / -61.2
     - +663.1 / +3.8
     - 0 / 0

Clock trees, slow corner, without OCV derates, flat over all sinks:

.. list-table::
   :header-rows: 1

   * - Clock
     - flat-1 insertion / skew (ps)
     - flat-3 insertion / skew (ps)
     - Target
   * - ``core_clk``
     - 572.7 / 134.2
     - 581.6 / 88.3
     - 595 / 100, met
   * - each ``lane_rclkK``
     - 272.3 to 272.9 / 38.5
     - 272.3 to 272.9 / 38.5
     - 595 / 80, met
   * - ``pclk``
     - 452.2 / 4.1
     - 597.7 / 4.9
     - none (the root delay that aligns it with the core registers in shift)
   * - ``scan_clk`` (shift)
     - 698.0 / 229.5
     - 753.8 / 158.5
     - none

All sixteen Gray buses pass as in flat-1 (237.3 ps worst, 19.4 ps widest
spread); the report is ``runs/gray_buses_slow.rpt``, a generated file.

The two setup misses:

- ``u_apb_bridge.req_addr[6]`` into ``u_beam7/u_registers.reg_rdata[0]``,
  -2.9 ps. A BUFx10 drives the 90 fF register bus net to five partitions;
  the edge at ``u_beam7/reg_addr[6]`` is 509 ps at the slow corner, and the
  wire and the partition's input buffer take 252 ps. The partition's view
  gives that pin one setup value (166 ps), taken with a sharp edge at the
  pin, so the top's own run reads +66 ps there. An ECO variant that put a
  buffer beside every partition input pin with an edge over 100 ps and less
  than 200 ps of setup slack (101 pins in two rounds) read -2.7 ps flat on
  the flow's own extraction (one endpoint), so it was not kept; its database
  was not signed off.
- ``uc_sync`` into ``u_slot_timer.strobe``, -1.9 ps. Flat, the port's
  budget counts from the mean arrival of every register, partitions
  included, which stands later than the top's own mean.

The flat hold and ``core_clk`` skew rows of flat-1 no longer failed and
were removed from ``signoff/pending``. The third ECO round split the long
nets into the partitions; flat-4 (``runs/flat_4.rst``) is the flat timing
of that final variant.
