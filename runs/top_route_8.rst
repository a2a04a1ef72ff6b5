top-route-8: release 2.0's top on the first partitions
======================================================

The top of release 2.0 built from synthesis (``make -C flow/psc_top
finish``) on the views of the partition as it stood, to find what the new
flow does at the top before the partition was closed. Both tries ran on
cores 6 to 10 at five threads.

First try, on beam-route-6's views
----------------------------------

The die follows from the wider stripe::

    die: 242.676 x 202.230 um (49076 um2), band 50.87 um wide, own area 12959.3 um2, own cells and SRAMs at 51.6%

(release 1.1: 242.028 x 201.69 um, 48,815 um2). With the chains in clock
order after the tree, the stitch's rule of a buffer behind every scan hop
over 4 um added 459 hop buffers (148 removed)::

    scan_reorder: 8 chains; hops between leaves 758 before, 213 after; ... 459 hop buffers added, 148 removed

That rule exists for the output registers, whose output has only the port
budget to spare, so it now covers the hops of flops that drive a port
alone. Detailed routing then stayed at three violations from its 15th
iteration to its 64th, metal spacing on M2 and M3 at the east edge of
``u_deskew_buffer2``'s SRAM, and ended with them. The try was not taken
further, since its partition had failed sign-off.

Second try, on beam-route-8's views
-----------------------------------

With the hop rule changed, 14 hops over 4 um were left and the chains'
hops between leaves fell from 660 to 185. The tree step's schedule read::

    clock_balance: sram_launch: 8 buffers in 1 rounds, 515.6 to 534.3 ps against a target of 526.6 ps
    clock_schedule: scheduled, slow: every sink 481.0 to 541.6 ps, spread 60.5 ps
    cts_post: 18 pclk root buffers, gap now 10.7 ps

and its hold repair inserted 196 HB4 cells, global routing 224 BUFx2.
Global and detailed routing ended without overflow or violation. Flat
timing of the routed base, on the flow's netlists and SPEFs of both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed base
     - Release 1.1's routed base (top-route-6)
   * - ``core_clk`` insertion, slow
     - 567.1 ps
     - 559.8 ps
   * - skew over every sink, slow
     - 80.7 ps (flip-flops 55.2 ps, SRAM clock pins 25.5 to 7.9 ps before the earliest)
     - 64.2 ps
   * - lane clocks, slow
     - 282.3 to 282.6 ps, 17.0 ps
     - not read
   * - Gray buses, slow
     - 223.4 ps, spread 82.0 ps
     - not read
   * - setup, ``func``, slow / hold, ``shift``, fast
     - -0.6 ps / -7.8 ps
     - +1.4 ps / not read

The clock edges at the partitions' pins (``make clock-edges
EDGE_VARIANT=base``) read 20.3, 14.2 and 11.1 ps on ``core_clk``, 83.4,
56.0 and 41.6 ps on ``scan_clk`` and 20.6, 13.9 and 10.6 ps on ``lane_rclk``
at the slow, typical and fast corners. The views had been written at
top-route-7's 23.3, 88.7 and 24.4 ps (slow), and ``flow/psc_beam/config.mk``
now carries these readings.

The first ECO round trimmed the ``pclk`` root on the routed tree::

    eco: pclk registers' mean scan_clk arrival 58.7 ps after the core registers' at the fast corner
    eco: pclk root: 4 delay buffers taken out, gap now -1.3 ps
    eco: after repair, before placement: setup 12.0 ps, hold 8.2 ps, 1 slew and 0 capacitance pins over

and its routed result passed the round's strict check with no slew pin over.
The run was stopped in the second round, once beam-route-9 had closed the
partition, and the top was built again on its views (top-route-9).

After the first round, on the flow's netlists and SPEFs of ``eco1`` and
beam-route-8, flat timing read setup -6.2 ps at the slow corner in ``func``
on 11 endpoints, all on the register write bus into ``u_beam7``
(``u_apb_bridge.req_wdata[2]`` to ``u_registers.sf_blocks[5]``, which the
third and fourth rounds repair with the view margin), hold +28.7 ps, and
+3.7 ps in ``shift`` at the fast corner. ``scan_clk`` spread over 65.2 ps,
against 165.3 ps on the routed base, once the ``pclk`` root was trimmed.

``scripts/views_flat.sh`` on the same pair, release 2.0's first reading of
the views against flat timing::

    views_flat: inputs setup slow: 40 pins, 0 skipped, flat minus view -1.0 to +39.6 ps
    views_flat: outputs setup slow: 848 pins, 88 skipped, flat minus view -28.9 to +5.4 ps
    views_flat: inputs hold fast: 40 pins, 0 skipped, flat minus view +0.6 to +2.2 ps
    views_flat: outputs hold fast: 848 pins, 88 skipped, flat minus view -52.5 to +26.1 ps

The inputs, which read -9.5 ps at worst in release 1.1, are now within the
5 ps: the buffer beside the ``core_clk`` pin removed their cause. The
outputs are not. At the fast corner every data output arrives 8 to 18 ps
later through the view than flat, and ``lane_ready`` 52.5 ps later, since
the view's one clock-to-output arc a corner is the latest path's. The
worst setup rows are the ``scan_out`` pins, whose long nets at the top the
view gives as a lumped load.

Not read on this top: its sign-off and its final database. The skew over every sink on its routed base misses
the about 70 ps that the top aims for on its routed base (80.7 ps).
