top-place-3: the top's own scan chains
======================================

The top through placement with its own flops stitched by
``scripts/scan_stitch.tcl`` onto ``scan_in``/``scan_out[135:128]``, the
partitions' chains staying on [127:0].

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Domain
   * - 128 to 134
     - 241 or 242
     - core_clk
   * - 135
     - 84
     - pclk

All 1,773 scan flops of the top are on a chain; the reset synchronizers have
no scan twin and stay off. The floorplan check traces every chain (length,
one domain, no end on a flop fed from another domain) and passes, with
utilization still pending. ``scripts/scan_shift_check.sh psc_top`` simulated
all 136 chains, the partitions' through their netlist, and passed::

    PASS (psc_top) 136 chains, 1773 of 1773 scan flops, 0 failing, in 612 s

The first stitch hung ``scan_out[130]`` straight on an output register's QN,
which then drove the port and the wire to the north edge, and func setup fell
to -99.15 ps. The stitch now puts a buffer on every scan hop over 4 um and at
each tied-off scan output, which brought it to::

    tns max -114.94
    wns max -6.48
    worst slack min 32.56

The 11 failing endpoints are ``beam_sym`` outputs, whose registers now also
drive the next flop's scan input (0.9 fF more on QN, about 10 ps). That is
within the 45 ps allowed at placement; repair after the clock tree is
expected to recover it, which is not checked yet. The top's own scan outputs
are timed in func on the clock of their chain.

The partition's stitch is unchanged by the new port-range settings: stitching
a copy of its global placement with the old and new script gave identical
connectivity.
