hold-count-2: release 2.0's hold buffers by cause
=================================================

The count of hold-count-1, by the same scripts (``make hold-causes``), on
release 2.0's partition (beam-route-9, signed off) and on the most complete
top of release 2.0 so far, top-route-8's first ECO variant (``eco1``, on
beam-route-8's views). The top's final database was not reached in this
count, so its figure is not the release's.

Partition
---------

::

    psc_beam: 816 hold buffers
    cause                            buffers  share  slack   func fast  shift fast  both fast
    lane input                           290  35.5%   31.2         290           0          0
    core-side input                      210  25.7%   20.5           0         210          0
    chain hop, across leaves             163  20.0%   51.0           0           0        163
    other register to register           137  16.8%   45.9           0           0        137
    scan input port to first flop         11   1.3%   44.4           0          11          0
    between lane and core groups           4   0.5%   39.3           0           4          0
    scan enable                            1   0.1%   37.8           0           1          0

816 of 17,718 cells (4.6%), fill and taps aside, against 3,357 of 19,930
(16.8%) in release 1.1, and under the 1,650 aimed at. Of the 816, 794 are
HB4 cells from the repair after the tree, about 38 ps each at the fast
corner, and 22 are BUFx2 from global routing's repair. The tree step's log
reports 464 hold buffers inserted, fewer than the 794 HB4 cells named
``hold*`` that its database holds, so the count here is by instance, as the
script counts.

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.1
     - Release 2.0
     - What changed
   * - chain hops across leaves
     - 1,284
     - 163
     - chains in clock order after the tree; 461 hops still change leaf,
       and the 163 buffers lie behind hops that the placement estimate
       showed late, with 51 ps of slack left on the median routed endpoint
   * - core-side inputs
     - 953
     - 210
     - clock wires estimated at M5 and the HB4 cell; the inputs still carry
       the derate on the partition's whole tree against their reference
   * - lane inputs
     - 926
     - 290
     - the HB4 cell; the lane tree's insertion (about 150 ps at the fast
       corner) is still padded once per lane bit
   * - the rest
     - 194
     - 153
     - none

Top (``eco1`` of top-route-8, not final)
----------------------------------------

::

    psc_top: 436 hold buffers
    cause                                 buffers  share  slack  shift fast  both fast
    register bus and pclk                     356  81.7%   53.5          86        270
    SRAM input                                 30   6.9%   53.8           0         30
    chain hop, across leaves                   20   4.6%   57.5           0         20
    partition output into top register         11   2.5%   41.7          11          0
    scan input port to first flop              10   2.3%   35.5          10          0
    other register to register                  4   0.9%   29.2           2          2
    chain hop, same leaf                        3   0.7%   58.1           0          3
    scan enable                                 2   0.5%   36.2           2          0

436 against release 1.1's 1,347; the routed base had 420 and top-route-9
had 554 at global routing. The chain hops fell from 425 to 23, and the
SRAM inputs from 114 to 30.

The register bus and ``pclk`` cause is still the largest, and its buffers
now stand where they are no longer needed: the median endpoint behind them
has 53.5 ps of hold slack. The tree step's ``pclk`` root delay was counted
on placement parasitics (10.7 ps of gap), the hold repair after the tree
and after global routing padded against the 58.7 ps that the routed tree
showed at the fast corner, and only then did the first ECO round take four
delay buffers out. The trim therefore has to come before the hold repair,
on parasitics that see the chain's and the core tree's routed wires, or the
ECO round has to take out the hold buffers that the trim leaves
unneeded. Neither is done yet.

Not counted: the top's final database, which this session did not reach.
