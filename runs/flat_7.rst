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
(``runs/gray_buses_slow.rpt``, from flat-9 and again from clean-1, the same figures).

View against flat on the partition inputs
-----------------------------------------

``scripts/partition_inputs.tcl`` lists the forty partition inputs with the
least setup slack in a session of the top with the partition's slow view
(``PARTITION_SIDE=view``), then reads the flat slack through each in
flat timing's slow func session (``PARTITION_SIDE=flat``).
On flat-9's netlists, the flat slack through each pin against the view's
(ps; the edges are the view session's at the pin and flat timing's worst at
the cells behind the pin, inside the partition), the first ten of forty::

    pin                              view_slack flat_slack difference  view_edge  flat_edge
    u_beam7/reg_wdata[7]                   20.8       19.5       -1.3       26.0       97.0
    u_beam7/reg_wdata[3]                   31.0       44.1       13.1       40.7       84.8
    u_beam6/reg_wdata[7]                   31.2       30.5       -0.7       31.5      103.3
    u_beam7/reg_addr[6]                    32.0       21.8      -10.2       29.7      109.2
    u_beam7/reg_addr[7]                    32.8       33.6        0.8       27.6       68.8
    u_beam6/reg_addr[6]                    34.5       27.1       -7.4       57.6      124.6
    u_beam7/reg_wdata[5]                   34.6       47.9       13.3       30.9       75.5
    u_beam7/reg_addr[5]                    35.2       31.5       -3.7       41.6       74.8
    u_beam7/reg_wdata[6]                   35.8       34.2       -1.6       26.9       86.6
    u_beam7/reg_wdata[0]                   37.3       26.9      -10.4       40.3       90.3

Over the forty, flat minus view runs from -17.8 to +33.6 ps, median
-4.1 ps (flat-7: -17.8 to +25.1 ps). That is not within a few ps. Flat
timing reads worse where OCV derates act on the partition's own clock tree
and its paths behind the pin, which the view, written without derates,
does not carry. It reads better where the view's single setup value, taken
at a 100 ps edge for the worst path behind the pin, is pessimistic for the
path that binds. The view was not changed. The top's last two ECO rounds
repaired with a 20 ps margin at the partitions' clock pins instead.

Two faults of ``scripts/partition_inputs.tcl`` were found in these runs:

- It printed the flat edge as ``-inf``, read at the hierarchical pin. It
  now takes the edge at the cells behind the pin, and stops with an error
  where it finds none. One attempt stopped on ``u_beam7/reg_wdata[7]``,
  whose inner net it had not looked up by name.
- Sourced into flat timing's session, it overwrote that session's ``out``
  folder variable, so the session stopped at its TNS report after writing
  the list above. It was fixed after the run and not run again.
