beam-route-5 to beam-route-9: release 2.0's partition
=====================================================

The partition of release 2.0 built from synthesis (``make -C flow/psc_beam
finish``) with the RTL that carries ``SPECTRUM``, the clock entry at the
pins, the chains put in clock order after the tree, HB4 hold cells and the
repairs on the routed partition. Each try started again from the first
stage that its fix changed; the stages before it are the earlier try's, and
repeat byte for byte at six threads. Sign-off figures are sign-off's own,
run with ``--release`` where named.

beam-route-5: to detailed routing, stopped in the routed repair
----------------------------------------------------------------

Synthesis gave 16,098 cells and 2,429.0 um2, so the stripe grew to
187.488 x 23.76 um (release 1.1: 186.624 um) at the same 58%. After the tree
the chains' hops between leaves fell from 1,652 to 461, with 29 hops still
captured more than 1 ps later than launched::

    scan_reorder: 16 chains; hops between leaves 1652 before, 461 after; hops
    captured over 1 ps later than launched 570 before, 29 after

and the hold repair after the tree inserted 787 HB4 cells (release 1.1:
3,311 BUFx2) against a setup of -4.9 ps before global routing. Global
routing ended without overflow at +15.1 ps of setup, with 54 more hold
buffers. Detailed routing (25.5 min) then reached the routed repair, which
stopped::

    Error: detail_route.tcl, 73 can't read "::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)": no such variable

The routing stage erases that variable, and the routed database was lost
with the session. The repair no longer reads it (the platform pads no
cells), and writes a copy of the routed database before it starts.

beam-route-6: routed, sign-off fails by 3.2 ps
----------------------------------------------

From detailed routing again. The routed repair found nothing within 10% of
a slew or capacitance limit. ``signoff run signoff/psc_beam.toml --release``::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.003239 ns (at least 0), reg_addr[3] to
            u_registers.reg_rdata[5]$_SDFF_PN0_/D; 1 of 6274 endpoints miss
    SIGNOFF FAIL psc_beam (not signed off): 25 passed; failed: slack, record

The path runs from the register port through a decode net of 89 loads
(``place2134``, ``BUFx16f``, 67 fF), where one ``OA211x2`` took 154 ps
behind the net's slow edge: global routing had put it within the flow's
15 ps margin. Hold was +5.5 ps (``shift``, fast), 9.50 mW, 2,913 um2 of
cells. ``record`` failed only because ``runs/signoff.csv`` still held
release 1.2's figures.

The final database also showed that the tree step moves each clock
multiplexer to the middle of its tree. The lane multiplexer, placed beside
the ``lane_rclk`` pin, stood 25.8 um from it again after the tree, as the
``core_clk`` multiplexer had moved 103 um from the east edge. So
``lane_rclk`` gets a buffer beside its pin too.

beam-route-7: a buffer at the lane pin, stopped at the end of routing
----------------------------------------------------------------------

From placement, with the lane buffer and a setup repair by Vt swaps in the
routed repair. The resizer swapped 19 cells, and routing then stopped::

    [INFO RSZ-0051] Resized 19 instances: 0 up, 0 up match, 0 down, 19 VT
    route_repair: 19 cells swapped to a faster Vt at a setup margin of 10 ps
    Error: detail_route.tcl, 79 Design has unrouted nets.

On a copy of beam-route-6's routed database the same swaps took the wires
off 32 nets. That session also read -33 ps where sign-off had read
-3.2 ps, because the routing stage's SDC keeps the reference pins that the
tree step chose on placement parasitics. Moving the setup repair into the
routing session was wrong twice over.

beam-route-8: Vt swaps chosen on the extracted partition
--------------------------------------------------------

From detailed routing, with the routed repair kept to slew and capacitance,
and the last setup misses fixed before the final report
(``flow/psc_beam/setup_swap.tcl``): a session of its own extracts the filled
partition, reads the project's SDC once the parasitics are in, and picks Vt
swaps along every path under 10 ps that keep each swapped cell's hold at
10 ps. The final report stage then swaps the masters, which keeps every
wire. On beam-route-6's filled database the session read -4.6 ps before and
+10.4 ps after seven swaps, with hold at 6.4 ps and the design still
routed.

The session before the swaps read -34.6 ps, and 38 swaps left it at
-8.1 ps with 17 endpoints under 10 ps. ``signoff run --release``::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.007165 ns (at least 0), asm_enable to
            u_assembler.block[8]$_SDFFE_PP0P_/D; 3 of 6274 endpoints miss,
            by 0.01341 ns in all
    SIGNOFF FAIL psc_beam (not signed off): 25 passed; failed: slack, record

Hold was +7.9 ps, 9.49 mW, 2,911 um2 of cells, 808 hold buffers. The
register port's path again ran through the decode net of 89 loads, and the
placement's repair had left 191 data nets of more than 24 loads, up to 107,
mostly behind ``BUFx16f`` buffers. The Vt swaps cannot mend a gate that
waits on a long net's slow edge.

beam-route-9: data nets split at 32 loads, setup repaired to 25 ps
------------------------------------------------------------------

From placement, in a build of its own, with ``BEAM_MAX_FANOUT = 32`` (a
second ``repair_design`` after placement, in ``flow/psc_beam/post_place.tcl``,
which split 109 nets with 183 buffers) and ``SETUP_SLACK_MARGIN = 25``
(15 before). The tree step's hold repair took 464 HB4 cells, global routing
22 more buffers, and global routing ended without overflow at +12.4 ps in
the flow's timing. Detailed routing ended with no violation, and the setup
swap session read::

    setup_swap: before, setup 6.3 ps, hold 6.2 ps, 2 endpoints under 10 ps
    setup_swap: after 2 swaps, setup 10.8 ps, hold 6.2 ps, 0 endpoints under 10 ps

Sign-off's timing groups on it (``slack``, ``clocks``, ``electrical``,
``sdc``, ``constrained``, ``exceptions``) all pass: setup +12.0 ps, hold
+5.0 ps, 2,959.2 um2 of cells. Its whole sign-off run is in the release's
record.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off setup / hold (ps)
     - Hold buffers
     - Cells (um2)
     - Result
   * - release 1.1 (clean-4)
     - +4.4 / +6.9
     - 3,357
     - 3,060
     - SIGNOFF PASS
   * - beam-route-5
     - not reached
     - 841 (787 HB4)
     - not reached
     - stopped in the routed repair
   * - beam-route-6
     - -3.2 / +5.5
     - 841
     - 2,913
     - slack fails
   * - beam-route-7
     - not reached
     - not read
     - not reached
     - stopped at the end of routing
   * - beam-route-8
     - -7.2 / +7.9
     - 808
     - 2,911
     - slack fails
   * - beam-route-9
     - +12.0 / +5.0
     - 816
     - 2,959
     - timing groups pass
