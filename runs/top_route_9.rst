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
and taps aside (release 1.1's final database: 1,347 in 12,963). Its ECO
rounds had started when this was written; their results and the top's
sign-off are not read here.
