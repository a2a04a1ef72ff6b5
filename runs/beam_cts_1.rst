beam-cts-1: the partition's clock tree and global route
=======================================================

The placed partition of beam-place-1 through the clock tree, timing repair
after the tree (``flow/common/post_cts.tcl``, which reads the SDC again with
``clock_tree_built`` set), and global route.

Timing at the slow corner after the tree and repair, propagated clocks::

    func   worst slack max   2.53   min  9.86   tns 0.00
    shift  worst slack max 288.71   min -5.08   tns min -9.00

Hold repair added 2,623 buffers (6.8% of the cells). The shift-mode hold miss
of 5.1 ps is on two scan inputs behind the buffer entries' clock gates and
is not repaired yet. Global route had no overflow after extra iterations::

    Total           569725        178050           31.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 134658 um

with M2 at 54.7%, M4 at 38.0% and M6 at 21.8% usage.

Decided by this run: the partition's views for the top are written from this
database. Its clock pins then carry the partition's own insertion delay (172
to 241 ps at the slow corner, ``max_clock_tree_path`` 222 and 241 ps), which
the top's tree balances against; the views of the placed database had 2.0 to
3.7 ns of unbuffered network delay instead (top-place-1).

Not run: detailed routing, antenna repair and sign-off with parasitics.
