top-route-9: release 2.0's top on the signed-off partition
==========================================================

The top built from synthesis on beam-route-9's views and GDS, in a build of
its own on cores 0 to 4 (``WORK_HOME``, ``BEAM_VIEWS`` and ``BEAM_GDS`` on
``make``'s command line), while top-route-8 still ran. Its floorplan is
top-route-8's (242.676 x 202.230 um). The tree step and global routing
ended without overflow, with 554 hold buffers.

Detailed routing converged more slowly than top-route-8's (12,610
violations after the first iteration, against 6,142) and stood at 17 from
its 17th iteration to its 25th:

.. list-table::
   :header-rows: 1

   * - Place
     - Violations
     - Nets
   * - x = 191.4, y = 78.5 um (M5, M6, V5), at the partitions' east edge, beside ``u_beam4``
     - 7
     - ``net1261`` and ``clknet_0_scan_clk``
   * - x = 215.9 um (M2), the east edge of the first SRAM column, at y = 145 to 196 um
     - 4
     - signal nets against ``u_deskew_buffer0`` and ``u_deskew_buffer2``
   * - x = 194 to 217 um (M3, M4), around the same places
     - 6
     - signal nets and the supplies

From there the router cleared all but one over the last of its 64
iterations, and the base ended with::

    violation type: Metal Spacing
        srcs: inst:u_deskew_buffer0.u_sram.u_ram net:net8128
        bbox = (215.8720, 188.8740) - (215.8870, 188.8920) on Layer M2

an M2 wire 15 nm beyond the east edge of the first column's top SRAM. The
first try of top-route-8 had stayed at three violations at the same edge of
another SRAM of that column, so the edge's place on the M2 and M3 grids is
the first thing to read. The base has 554 hold buffers in 11,626 cells, fill
and taps aside (release 1.1's final database: 1,347 in 12,963).

The base is much worse than top-route-8's. The first ECO round read on its
extracted parasitics::

    eco: before: setup -52.9 ps, hold -8.0 ps, 119 slew and 0 capacitance pins over
    eco: pclk registers' mean scan_clk arrival 53.6 ps after the core registers' at the fast corner
    eco: pclk root: 3 delay buffers taken out, gap now 6.7 ps

against -3.7 ps, -0.6 ps and 9 slew pins on top-route-8's base. The worst
slew pins reach 475 ps against 320 ps, on the write side of the SRAMs and on
``u_beam7/reg_addr[2]`` (273.3 ps against the view's 100 ps), where the
router's long struggle at the band's congested places left detours. The
round's setup repair was still running (with ``RSZ-0075`` on the APB
bridge's address drivers) when this was written, and nothing after it is
read here.
