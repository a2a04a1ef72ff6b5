flat-4: flat timing of the final top
====================================

``scripts/flat_timing.sh`` on the sign-off netlists and SPEFs of
beam-route-2 and of top-route-2's final variant (``eco``, after the third
ECO round, which split the long nets into the partitions), which signed off
(``SIGNOFF PASS psc_top``).

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - flat-3 setup / hold (ps)
     - flat-4 setup / hold (ps)
     - Violating endpoints in flat-4 (setup / hold)
   * - slow, func
     - -2.9 / +7.4
     - -1.8 / +7.4
     - 1 / 0
   * - slow, shift
     - +447.4 / +7.4
     - +447.2 / +7.4
     - 0 / 0
   * - fast, func
     - +134.4 / +5.4
     - +134.3 / +5.4
     - 0 / 0
   * - fast, shift
     - +663.1 / +3.8
     - +663.0 / +3.5
     - 0 / 0

Clock trees at the slow corner, flat, without OCV derates: ``core_clk``
insertion 581.6 ps and skew 88.0 ps (595 / 100, met); each lane clock
272.3 to 272.9 ps and 38.5 ps (595 / 80, met); ``pclk`` 597.5 / 4.9 ps;
``scan_clk`` 754.0 / 158.4 ps. All sixteen Gray buses pass (237.3 ps
worst, 19.4 ps widest spread, ``runs/gray_buses_slow.rpt``).

The register bus into the far copies, -2.9 ps in flat-3, now reads +14.0 ps
at worst (``u_apb_bridge.req_wdata[2]`` into ``u_beam6``, through the new
``eco_net_split_9``). The one miss left is ``uc_sync`` into
``u_slot_timer.strobe``, -1.8 ps: flat, the port's budget counts from the
reference register nearest the mean arrival of every register, partitions
included (573.1 ps), later than the top's own reference, so the port path
has less time than in the top's own run, which passes. It stands in
``signoff/pending`` as ``flat_timing_setup``.
