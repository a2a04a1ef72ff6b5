flat-6: flat timing of the revised floorplan
============================================

``scripts/flat_timing.sh`` on the sign-off netlists and SPEFs of
beam-route-3 and of top-route-3 after its first ECO round (``eco1``), which
did not sign off. It is the first flat timing of the new outline, and the
figures show what the remaining ECO rounds must close.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - flat-5 setup / hold (ps)
     - flat-6 setup / hold (ps)
     - Violating endpoints in flat-6 (setup / hold)
   * - slow, func
     - +14.0 / +7.4
     - -49.8 / +14.8
     - 184 / 0
   * - fast, func
     - +141.0 / +5.4
     - +160.0 / +7.8
     - 0 / 0
   * - slow, shift
     - +447.2 / +7.4
     - +428.4 / +14.8
     - 0 / 0
   * - fast, shift
     - +663.0 / +5.4
     - +649.6 / +1.6
     - 0 / 0

The setup misses are the register read mux into ``u_apb_bridge.resp_rdata``
(-49.8 ps, against -73.2 ps in the top's own run, whose partition view
counts every input at a 100 ps edge) and the register write bus from
``u_apb_bridge.req_wdata`` into the far copies' registers, the path that
top-route-2's third ECO round mended by splitting its nets.

Clock trees at the slow corner, flat, without OCV derates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Skew (ps)
     - Target
   * - ``core_clk``
     - 571.8
     - 157.4
     - 595 / 100, skew missed
   * - each lane clock
     - 267.2 to 267.7
     - 11.4
     - 595 / 80, met
   * - ``pclk``
     - 581.7
     - 10.1
     - none
   * - ``scan_clk`` (shift)
     - 701.8
     - 178.4
     - none

The ``core_clk`` skew is set by the SRAMs: the earliest sink is
``u_deskew_buffer5.u_sram.u_ram/clk`` at 414.5 ps, which
``flow/psc_top/sram_clock.tcl`` clocks early on purpose, and the latest a
read register at 571.8 ps. The check counts every clock pin that the clock
reaches, macros included. Whether the skew target binds an SRAM that is
clocked early for its hold is not settled here, and the skew among the
flip-flops alone was not measured.

The references of every interface were printed, each within 0.1 ps of its
registers' mean (``core`` 257 registers at 644.3 ps in slow shift, lanes
60 registers each). All sixteen Gray buses pass, at 179.0 ps worst and
32.5 ps widest spread (``runs/gray_buses_slow.rpt``).

Not run on this layout: the view-against-flat comparison of the worst
partition inputs (``scripts/partition_inputs.tcl``), which waits for a
signed-off top.
