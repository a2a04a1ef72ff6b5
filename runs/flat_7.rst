flat-7 to flat-9: flat timing of top-route-5
============================================

``scripts/flat_timing.sh`` on the sign-off netlists and SPEFs of
beam-route-3 and of three ``eco`` variants of top-route-5, each copied out
of sign-off's folder before the next run (``FLAT_RUN`` names the run):

- flat-7: the first ``eco`` (three rounds), whose sign-off failed only on
  clock slew;
- flat-8: ``eco3``, the third round as rerun with the far clock sinks moved
  and the view margin, signed off;
- flat-9: the final ``eco`` after the fourth round, signed off, the
  databases of release 1.0.

From flat-7 on, the ``core_clk`` skew target is judged over the flip-flops
of top and partitions, as the plan balances them, and the SRAM clock pins
are listed beside it with their offset from the earliest flip-flop
(``scripts/flat_timing.tcl``). The bad input
``tests/cases/flat_late_register_clock.tcl``, which clocks one flip-flop of
``u_beam5`` 150 ps late, fails it (206.5 ps against 90.2 ps without it, on
an earlier top-route sign-off netlist, slow func session run on its own).

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - flat-7 setup / hold (ps)
     - flat-8
     - flat-9
   * - slow, func
     - -3.2 / +14.8 (1 endpoint)
     - -5.4 / +14.8 (1 endpoint)
     - +18.0 / +14.8
   * - fast, func
     - +153.4 / +7.8
     - +153.5 / +7.8
     - +153.5 / +7.8
   * - slow, shift
     - +420.8 / +14.8
     - +420.8 / +14.8
     - +421.4 / +14.8
   * - fast, shift
     - +650.8 / +3.5
     - +650.8 / +6.2
     - +651.1 / +6.0

The miss of flat-7 and flat-8 is one path, ``u_apb_bridge.req_wdata[1]``
into ``u_beam7/u_registers.sf_blocks[7]``: ten buffers from the bridge to
the copy farthest from it, arriving at 1,355.8 ps against 1,350.5 in
flat-8, where the top's own run read +12.5 ps at the partition's pin
through the view. The fourth ECO round moved a buffer of that chain out of
a 32 um detour (``runs/top_route_5.rst``), and flat-9 reads +18.0 ps at
the worst endpoint.

Clock trees of flat-9 at the slow corner, without OCV derates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Skew (ps)
     - Target
   * - ``core_clk``
     - 552.7
     - 60.9 over 18,797 flip-flops; 170.6 with the 8 SRAM clock pins
     - 595 / 100 over the flip-flops, met
   * - each lane clock
     - 267.2 to 267.7
     - 11.4
     - 595 / 80, met
   * - ``pclk``
     - 565.2
     - 8.5
     - none
   * - ``scan_clk`` (shift)
     - 685.1
     - 101.8 over the flip-flops; 192.2 with the SRAMs
     - none

``flow/psc_top/sram_clock.tcl`` clocks each SRAM early on purpose, for its
input hold: their clock pins come 43.8 to 109.7 ps before the earliest
flip-flop (``u_deskew_buffer3``'s at 382.1 ps). Sign-off times every path
into and out of them with those arrivals, so the read side's setup carries
the early clock.

Every interface's reference was printed and lies within 1 ps of its
registers' mean (``core`` 257 registers at 532.8 ps in slow func, ``apb``
79 at 587.8 ps, each lane 60 at 269.6 to 270.0 ps). All sixteen Gray buses
pass, at 179.0 ps worst against 500 and 32.5 ps widest spread against 150
(``runs/gray_buses_slow.rpt``, from flat-9).

View against flat on the partition inputs
-----------------------------------------

``scripts/partition_inputs.tcl`` lists the forty partition inputs with the
least setup slack in a session of the top with the partition's slow view
(``PARTITION_SIDE=view``), then reads the flat slack through each in
flat timing's slow func session (``PARTITION_SIDE=flat``).
