hold-count-1: release 1.1's hold buffers by cause
=================================================

Before any change of release 2.0, every hold buffer of release 1.1's final
databases was charged to a cause. The databases are clean-4's rebuild of
release 1.1 (``base/6_final.odb`` of the partition, ``eco/6_final.odb`` of
the top), the same design as clean-3 and the release 1.2 figures. The
partition has 3,357 hold buffers in 19,930 cells (16.8%), the top 1,347 in
12,963 (10.4%), counting every cell of the final database but fill and
taps.

``scripts/hold_causes.tcl`` runs one session for each mode and corner on the
flow's database and extracted SPEF, with the sign-off SDC of that mode. For
every buffer named ``hold*`` it takes the endpoint behind it with the least
hold slack and that endpoint's worst hold path, and records the start, the
end and the clock leaves of both registers. ``scripts/hold_causes.py`` then
charges each buffer to the session in which that slack is least (to both
modes where the other mode's slack at the same corner is within 1 ps, since
below the root multiplexers both modes share the trees) and to a cause read
from that path. The command is ``make hold-causes`` on the final databases.

What sets how many short paths need a buffer
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Flow
     - Sign-off
   * - Hold uncertainty
     - 8 ps (the SDC)
     - 8 ps (the SDC)
   * - Hold margin on top of it
     - 10 ps in the partition, 15 ps at the top's tree, 8 ps in the top's ECO rounds
     - none
   * - Derate
     - 0.95 early, 1.05 late on cells and nets (the SDC), both corners in one session
     - the same, one corner a session
   * - Common clock path
     - OpenSTA's reconvergence pessimism removal, on (``same_pin``)
     - the same; its reports show the credit (13.8 ps on a partition chain hop at the fast corner)
   * - Parasitics at the hold repair
     - placement estimates after the tree, the platform's 51 ohm/um for clock wires in the partition, M5's at the top
     - extracted

Both timers remove the pessimism of the common clock path in the same way,
so the derate costs hold only on the part of two clock paths that is not
shared. An input delay with a reference pin gets no such credit: the port
is launched at the reference register's early arrival and captured at the
late one, so every core-side input of the partition carries 10% of the
whole tree's insertion (about 25 ps at the fast corner in ``shift``) on top
of the uncertainty.

Partition
---------

::

    psc_beam: 3357 hold buffers
    cause                            buffers  share  slack   func fast  shift fast  both fast
    chain hop, across leaves            1284  38.2%   18.3           0           0       1284
    core-side input                      953  28.4%   40.0           0         928         25
    lane input                           926  27.6%   41.1         926           0          0
    other register to register           158   4.7%   54.4           0           0        158
    scan input port to first flop         21   0.6%   30.4           0          21          0
    between lane and core groups          13   0.4%   31.9           0          13          0
    scan enable                            2   0.1%   32.0           0           2          0

No buffer is needed at the slow corner alone. The slack column is the
median hold slack, as built, at the endpoints behind each cause's buffers.

- Chain hops (1,284). Every one joins flops on different clock leaves. The
  chains are stitched by location after global placement, before any leaf
  exists, and a hop whose capture leaf comes later than its launch leaf
  needs the difference, the non-common part of both paths under the
  derate, the uncertainty and the margin as delay on a path that is only a
  clock-to-output long. Not one buffer pads a hop within one leaf.
- Core-side inputs (953), in ``shift`` at the fast corner. The vector,
  register and control inputs count from the register nearest the mean
  ``scan_clk`` arrival, which in ``shift`` is a buffer entry of the lane
  side (``u_elastic_buffer.g_entry[10].data[45]``, 217.2 ps early), while the
  vector register is clocked 260.1 ps late: 43 ps before the uncertainty.
  The median slack left is 40 ps, so the repair overshot. With placement
  estimates the ``scan_clk`` pin net read 78 to 89 ps at the fast corner,
  47 to 53 ps routed, and ``u_precoder.vector[100]`` read 15.6 ps of slack
  after the repair where the routed database reads 32.2 ps.
- Lane inputs (926), in ``func`` at the fast corner. The lane budget counts
  from the ``lane_rclk`` pin (``doc/plan.rst``, 'Partition budgets'), and
  the lane port register is clocked 150 ps after it at the fast corner,
  behind four delay buffers that the tree builder put in front of the port
  register's leaf to balance it with the gated buffer entries (63 ps).
  ``lane_word[13]`` takes 17 buffers. The hold repair found
  ``u_lane_port.word[4]`` at -266 ps before its first buffer.
- The rest (194) lie under a tenth of the level's buffers.

The group arrivals in ``shift`` do not differ: lane side 251.5 ps and core
side 250.5 ps on average at the fast corner (420.1 and 410.1 ps at the slow
one), so a delay on one leg of a root multiplexer would change nothing.

Top
---

::

    psc_top: 1347 hold buffers
    cause                                 buffers  share  slack  shift fast  both fast
    register bus and pclk                     598  44.4%   21.6         597          1
    chain hop, across leaves                  406  30.1%   26.3           0        406
    SRAM input                                114   8.5%   31.0           0        114
    partition output into top register         84   6.2%   45.0          28         56
    other register to register                 78   5.8%   43.7           5         73
    scan input port to first flop              43   3.2%   32.7          43          0
    chain hop, same leaf                       19   1.4%   55.2           0         19
    scan enable                                 5   0.4%   28.9           5          0

- Register bus and ``pclk`` (598), in ``shift`` at the fast corner. The
  ``pclk`` root carries 19 delay buffers (``cts_post.tcl``) that bring its
  registers' mean ``scan_clk`` arrival to the core registers', counted with
  placement parasitics at the slow corner: 479.6 ps of gap before, 1.7 ps
  after. Routed, the ``pclk`` registers come 50 ps after the core
  registers at the fast corner (mean late arrival 478.6 against 428.9 ps)
  and 110 ps after at the slow one, and every capture path from the core
  side into the APB side pads that.
- Chain hops (425, of which 19 within one leaf), as in the partition.
- The SRAM inputs (114) are the schedule's remainder at the 50 ps input
  hold, partition outputs into top registers (84) come from the views'
  clock-to-output, and the rest lie under a tenth.

Causes and fixes for release 2.0
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level and cause
     - Fix
   * - partition and top, chain hops
     - chains put in clock order once the tree is built (``scripts/scan_reorder.tcl``): each chain keeps its flops and ports, and its flops go from the latest leaf to the earliest, so that no hop is captured later than it is launched
   * - partition, core-side inputs
     - clock wires estimated at M5's resistance for the tree and the repair after it (``flow/psc_beam/cts_pre.tcl``), as the top already does; the derate on the uncovered tree stays, since flat timing has it too
   * - partition, lane inputs
     - none at the cause: the top has no register on a lane clock, so its sign-off counts the lane budget from the clock at the port, and the lane tree's insertion must be padded somewhere. The partition pads it once, with the kit's HB4 hold cell, which gives about three times a BUFx2's delay
   * - top, register bus and ``pclk``
     - the ``pclk`` root's delay trimmed in the first ECO round against the routed and extracted tree, at the fast corner, where hold binds (``flow/psc_top/eco.tcl``)
   * - both levels, every cause
     - hold repair with the HB4 cell after the tree (``flow/common/post_cts.tcl``); the flow's margins are kept, because the partition's sign-off hold was +6.9 ps at its worst

Not checked here: which of the buffers are redundant once another one on a
shared path is in place. The count charges each buffer once.
