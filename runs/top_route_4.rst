top-route-4: the top on the mended grid
=======================================

The top of top-route-3 rebuilt from its floorplan with the stack against
the north end of the core and the south rows kept (commit ``31c632a``)::

    macros: partitions at x 3.780, stripe pitch 24.960 um, channels 1.200 um, ends 0.558 and 1.572 um
    tapcell.tcl: stack ends blocked (17 taps taken out), lane strip blocked for global placement

The floorplan check passed its 24 items on the placed database (start 52.0%,
placed cells 55.6% of the own area). The SRAMs' worst input hold before
repair was at least +20.9 ps, and the tree's repair added 847 hold buffers,
global route's 155 more. Global route had no overflow (25.5% usage) and
setup +15.0 ps at the slow corner against its 15 ps margin.

``check_power_grid -net VDD -dont_require_terminals`` and the same on
``VSS``, the command behind sign-off's grid check, pass on the global-route
database, with no unconnected shape. On top-route-3's database at the same
stage VDD failed (``PSM-0069``), and on its first routed base, whose grid
passed sign-off, it passed.

The run was stopped in detailed routing. CI's early sign-off of the same
floorplan had failed ``tapped_rows``: 2.3% of the rows lay over 30 um from
a tap, the south rows over the partitions, whose taps ``tapcell.tcl`` had
taken out since detailed placement rejects cells on hard-blocked sites
(``DPL-0033`` in top-route-3). The ends now carry soft blockages and keep
their taps (commit ``bfe2fc3``). Placed again on that (``build/top_flow``),
the early placement check passed, no cell stood in the end rows or, apart
from the 528 lane port buffers, in the lane strip, the floorplan check
found nothing to fail, and ``check_power_grid`` passed on both supplies.
That placement was taken on towards GDS as top-route-5, which had not
finished when this record was written.
