top-place-4: the revised floorplan, placed on the partition's floorplan
========================================================================

The top through placement and its clock tree (``build/top_try``), on the
new partition outline: a LEF written from beam-route-3's floorplan database
(186.624 x 23.76 um, 380 east pins on every other M4 and M6 track) and the
timing views of beam-route-2, whose pins are the same. It tried the outline
before the partition was routed.

Outline
-------

``die.tcl`` gave the outline from both starting utilizations::

    die: own cells 1066.2 um2, SRAMs 5617.9 um2, 8 partitions 186.624 x 23.760 um
    die: stripe pitch 24.960 um, channels 1.200 um
    die: height 201.67 um from area, 200.64 um from the partition stack
    die: 242.028 x 201.690 um (48815 um2), band 51.08 um wide, own area 12863.1 um2, own cells and SRAMs at 52.0%

The floorplan check passed every item on the placed database, with the
start at 52.0% and the placed cells at 54.0% of the own area, no top cell
in a channel, and the die at 48,815 um2 and exactly 1.2 to 1.

What failed, and the fixes
--------------------------

- The new step that stands the ``uc_sync`` capture register at its pin
  found no register on the port's net. The register has a synchronous
  reset, so an AND gate stands in front of it, and global placement's
  repair had put a buffer in front of that. The step now follows the net
  through up to three cells and moves the register and the cells in front
  of it.
- With 55, 30 and 15 percent of the band's free width for the two logic
  columns and the output strip, the power grid could not be closed in the
  2.18 um left east of the second SRAM column (PDN-0179). The split is back
  at 45, 25 and 30 percent, with 3.80 um there.
- The early SRAM clock step stopped on a Tcl error (``dict incr`` on a
  nested key) after its first measurement.

That measurement showed the cause of the hold buffers: with each SRAM on
its nearest leaf, the worst hold slack over an SRAM's inputs before any
repair was -39.5 to -120.1 ps. The write side had 617 to 746 ps of setup.

The run was stopped at the clock tree, since the partition's routed views
were ready and the top run on them (top-route-3) had reached the same
stage.
