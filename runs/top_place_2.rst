top-place-2: the top through placement on the partition's clock tree view
========================================================================

The top placed again with the partition's views written from its clock tree
database (4_cts.odb), which carry the partition's real insertion delay of 172
to 241 ps at the slow corner in place of the 2.0 to 3.7 ns of top-place-1.

Synthesis gave 8,079 cells. The die is unchanged at 270.864 x 225.720 um,
set by the partition stack. The top's own cells and repair buffers take
1,329 um2, 6.6% of the 20,115 um2 own area.

Timing of the placed database in ``func`` at the slow corner, with ideal
clocks (``scripts/top_place_timing.tcl``)::

    tns max -0.20
    wns max -0.20
    worst slack min 25.24

The worst path is an output register to its east port::

    u_output_stage.beam_sym[165]/QN (SDFHx1)      66.3
    _07452_/Y (INVx1, 14.4 fF)                   175.8
    output1058/Y (BUFx2)                         290.0
    beam_sym5[5]                                 290.9 against 290.7

The output registers sit in the band rather than against the east edge, so
the 591 ps output budget leaves 291 ps that a long wire from an INVx1 nearly
uses up. Repair after the clock tree sizes that driver. Holding the output
registers against the east edge with a region failed in global placement
(GPL-0304) in the first attempts, and stays open.

The floorplan check passes every item but utilization, which stands in
``signoff/pending``. Before this run, the scan outputs of the partitions had an
output delay on every clock, so func timing paired a lane clock's launch with
core_clk's capture at one port and reported -563 ps. Each scan output now
takes the clock that launches it, found through the partition's view.

Not run: the top's clock tree, routing, and the top's own scan stitching.
