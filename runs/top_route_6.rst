top-route-6: the core_clk schedule and the derated views
========================================================

Release 1.1 rebuilds the top from its clock tree on, with the partition's
derated views (commit ``b1008eb``) and the schedule of
``flow/psc_top/clock_schedule.tcl``: every ``core_clk`` sink inside the
100 ps window, the SRAM clock pins at its early end and the 480 registers
that launch into the SRAM inputs at its late end. The partition's layout is
clean-1's. The top's placement is clean-2's, which the derated views give
(``3_place.odb`` came out byte for byte the same, ``af95afeb...``).

Each try ran the top's flow from the tree to the routed base variant
(``make -C flow/psc_top finish``) on cores 0 to 4, and then the ECO rounds
(``make -C flow/psc_top eco``), in a clone of the commit named, with
``build/`` on its own folder.

First try
---------

The schedule at the tree, with placement parasitics (``4_1_cts.log``), at
a 25 ps guard under the window and the late group's target 7 ps under the
latest sink:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ps)
     - Fast (ps)
   * - top registers
     - 508.1 to 542.3
     - 305.7 to 336.9
   * - SRAM launch registers
     - 523.1 to 559.3
     - 316.0 to 346.8
   * - SRAM clock pins
     - 481.8 to 494.6
     - 275.5 to 293.4
   * - partitions' registers (pin plus view)
     - 500.3 to 542.1
     - 285.1 to 321.6
   * - every sink
     - 77.6 spread
     - 71.2 spread

Three earlier runs of the stage were stopped. The first ended on a fault
in the script. In the second the SRAM buffers were moved up the tree after
the leaves had been balanced, and their long wires on the tree's first net
moved every register 17 to 25 ps later, so the schedule's own check
stopped the stage at a 98.1 ps spread. The SRAM buffers now hang on that
net before the balance. In the third every launch group took a 25 ps
buffer although most lagged its target by less than 12 ps, which put the
latest sink at 565.4 ps, 23 ps after the other registers, and we stopped
it. A group within half a buffer of its target now stays as it is.

The routed base variant read, in flat timing at the slow corner
(``scripts/flat_timing.tcl``, one session on the flow's own ``6_final.v``
and SPEF):

.. code-block:: text

   PASS core_clk_insertion_ps             583.1  limit <= 595
   PASS core_clk_skew_ps                   99.6  limit <= 100
   INFO core_clk_flop_skew_ps              71.2  limit -
   INFO core_clk_macro_offsets_ps    -28.4..-14.2  limit -

The SRAMs moved 2 ps from the estimate, the launch registers 24 ps: the
latest sink was ``u_deskew_buffer6.pair[25]``, behind its leaf's delay
buffer. Both figures passed with no room for the ECO rounds, so the next
try widens the guard to 35 ps and sets the late group's target 15 ps under
the latest sink.

The ``uc_sync`` capture register took ``clknet_leaf_49`` (the nearest
output register leaf, ``clknet_leaf_43``, read +20.4 ps against the
``scan_clk`` reference). Routed, ``eco_check.tcl`` read it 5.1 and 5.4 ps
before the ``core_clk`` reference (slow, fast) and 9.2 and 7.9 ps before
the ``scan_clk`` reference.

The first ECO round repaired to +14.7 ps of setup and +4.5 ps of hold
before placement, with one slew pin over, but once routed its own check
found 37 pins over their slew limit and stopped the round:

.. code-block:: text

   u_beam2/reg_wdata[21]                 100.0  261.9 -161.9 (VIOLATED)
   u_beam2/vec_data[169]                 100.0  245.8 -145.8 (VIOLATED)
   u_beam0/vec_data[176]                 100.0  237.0 -137.0 (VIOLATED)

On ``u_beam2/vec_data[169]`` the base variant's net was driven by a
``BUFx5`` (``place6066``) over 412 um of wire. The round's
``repair_design`` (141 slew violations within its 20% margin, 127 buffers
in 140 nets) had put a ``BUFx2`` repeater (``wire9227``) in front of it, and
the rerouted net was 783 um long. The new nets carry no extracted
parasitics during the repair, so the weak repeaters looked sufficient. The
round now extracts its own routes, buffers every partition input over its
limit beside the pin and gives any other slow net's driver a larger
buffer, routes again, and repeats that twice at most before its check.
Static partition inputs (``beam_index``), which the view gives no limit,
are no longer buffered.

Second try
----------

Commit ``905dd56``, with the 35 ps guard and the late group's target 15 ps
under the latest sink. Only the launch groups more than half a buffer early
took a delay buffer (four of 62), and the SRAMs were brought up to the
window's start:

.. list-table::
   :header-rows: 1

   * - Sinks, at the tree
     - Slow (ps)
     - Fast (ps)
   * - top registers
     - 508.1 to 542.3
     - 305.7 to 336.9
   * - SRAM launch registers
     - 514.8 to 552.6
     - 308.8 to 338.1
   * - SRAM clock pins
     - 491.6 to 507.3
     - 287.2 to 298.1
   * - partitions' registers
     - 500.3 to 542.1
     - 285.1 to 321.6
   * - every sink
     - 61.0 spread
     - 53.0 spread

The SRAM input hold before any repair was +1.8 to +16.2 ps at the worst
corner. The routed base variant, in flat timing at the slow corner (one
session on ``6_final.v`` and its SPEF, the partition's sign-off netlist and
SPEFs of clean-2):

.. code-block:: text

   PASS setup_wns_ps                        1.4  limit >= 0
   PASS hold_wns_ps                        14.8  limit >= 0
   PASS core_clk_insertion_ps             559.8  limit <= 595
   PASS core_clk_skew_ps                   64.2  limit <= 100
   INFO core_clk_flop_skew_ps              48.3  limit -
   INFO core_clk_macro_offsets_ps    -15.9..+1.9  limit -
   PASS lane_rclk0_skew_ps                 11.4  limit <= 80

At the fast corner func hold read +7.8 ps, and shift hold -9.7 ps on 29
endpoints, which the ECO rounds are there to repair. ``eco_check.tcl`` on
the base read the ``uc_sync`` capture register (``clknet_leaf_49``) 3.7
and 3.9 ps before the ``core_clk`` reference and 8.1 and 6.9 ps before the
``scan_clk`` reference (slow, fast).

Hold buffers of the base variant by the first endpoint behind them
(``scripts/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - clean-1 base
     - clean-2 base
     - top-route-6 base
   * - other registers
     - 869
     - 1,092
     - 1,109
   * - SRAM inputs
     - 0
     - 0
     - 107
   * - SRAM launch registers
     - not a group
     - not a group
     - 58
   * - partition inputs
     - 3
     - 1
     - 0
   * - total
     - 872
     - 1,093
     - 1,274

The derated views account for about 220 of the new ones (clean-2 has the
release 1.0 tree on the same views): their early derate shortens the
partitions' clock-to-output, so the top's registers behind partition
outputs need more hold delay. The schedule adds the rest, at the SRAM
inputs, whose clock now lies within the window, and at the four launch
groups that moved late.

The first ECO round buffered 27 partition inputs beside their pins and
repaired to +10.3 ps of setup and +8.0 ps of hold on its estimate. Routed,
28 pins were over their slew limit; one mending pass buffered all 28 beside
their pins and left none over, and the round's check passed:

.. code-block:: text

   28 slew pins over after routing, pass 1
   0 slew pins over after routing and 1 slew passes
   0 slew and 0 capacitance pins over their limits

The round's final report read -73.8 ps of setup, on ``u_beam6/reg_wdata[8]``
behind the new ``BUFx4`` at its pin, which drives the view's 25.1 fF pin
with a 65.5 ps edge (70.8 ps of delay, and 116.7 ps of setup time in the
view at that edge). The second round's repair brought setup back to
+7.4 ps on its estimate. The mending pass's routing also ended with two
spacing violations on M2 against ``u_deskew_buffer2.u_sram.u_ram``
(``net9286``), which the round does not check.

The second round then stopped: OpenROAD crashed (segmentation fault) in
its detailed routing, three times out of three on the first round's
database, twice before the first routing iteration and once in the
router's initialization for the antenna repair's second routing. A plain incremental
route of that database in a session of its own passed the same
initialization. Two more runs of the second round, one without its
partition output buffering and one without its partition input buffering
(a switch in a scratch copy of ``eco.tcl``, not committed), routed through
and then crashed after the router's own report:

.. code-block:: text

   Error: checkConnectivity break, net scan_in[7]
   Segmentation fault

``scan_in[7]`` runs from its port on the north edge to its port buffer
``input846``, and the first round's database holds it routed as in the base
variant. The second round does not touch that net, and none of its new or
resized cells stands within 6 um of the port (a probe of the round's edits,
stopped before routing). Neither kind of partition buffering is therefore the trigger.

The first round's database itself is the more likely cause. A plain
incremental route of it in a session of its own, with no edits, stood at
658,366 violations at 90% of the router's first iteration, as did the
second-round run without either buffering step; the first round's own
first routing, from the base variant, stood at 2,440 there. The
first round is the only one that ran the mending pass, which routes a
second time in the same session after extracting its parasitics there.
Moving that pass into a session of its own is the next step. The ECO
rounds of release 1.1 are not closed.

Third try: mending in a session of its own
------------------------------------------

Commits ``ed65270`` and ``c78c8ca``, from the second try's routed base. The
round no longer routes twice. After its final report, ``eco_check.tcl``
reads the round's own SPEF, and while a slew pin is over, ``eco.tcl`` runs
again on the same variant with ``ECO_MEND=1``, twice at most: partition
inputs over the view's limit get a ``BUFx12f`` beside the pin, other slow
nets' buffer drivers become ``BUFx12f`` or, if already strong, get a
repeater halfway, and no timing repair runs. The partition input buffers
of the round itself are ``BUFx12f`` too.

.. list-table::
   :header-rows: 1

   * - First round
     - Setup (ps)
     - Hold (ps)
     - Slew pins over
     - Router violations
   * - before, the base variant
     - +1.4
     - -10.2
     - 12
     - not read
   * - routed
     - -20.4
     - +1.4
     - 32
     - not read
   * - after the first mending pass
     - -20.0
     - +1.3
     - 2
     - 0
   * - after the second mending pass
     - -20.0
     - +1.3
     - 0
     - 0

The ``BUFx12f`` at the partition inputs took the round's setup loss from
73.8 to 20.4 ps. The first mending pass (28 partition inputs buffered, one
driver upsized) left ``place7248/A`` at 361.8 ps, whose driver it had made a
``BUFx12f``, and ``u_beam3/vec_data[175]`` at 112.2 ps once rerouted; the
repeater rule and the second pass were added for that, and ran on the same
variant (``make -C flow/psc_top eco-mend ECO_MEND_VARIANT=eco1``). The
second pass left no pin over, so the first round passes its strict check.
The ``uc_sync`` capture register read 3.6 and 3.8 ps before the
``core_clk`` reference and 8.1 and 6.9 ps before the ``scan_clk``
reference (slow, fast).

The second round then ran through on the first round's mended database:
its repair reached +10.1 ps of setup and +8.0 ps of hold on its estimate,
the router ended with no violation, and the routed result had no slew pin
over, so no mending pass was needed. Its final report read +10.1 ps of
setup and +1.2 ps of hold, and ``eco_check.tcl`` the ``uc_sync`` capture
register 3.6 and 3.8 ps before the ``core_clk`` reference and 8.1 and
6.9 ps before the ``scan_clk`` reference (slow, fast). The crash of the
second try did not come back.

Rounds three and four
~~~~~~~~~~~~~~~~~~~~~

The third round (``ECO_SPLIT_NETS=1 ECO_CLOCK_SINKS=1 ECO_VIEW_MARGIN=18``)
moved 16 register clock pins that stood 44.1 to 51.4 um from their leaf
buffer to a nearer leaf of the register tree (2.0 to 5.8 um), buffered no
partition input and split no net. With the 18 ps view margin at the eight
partitions' ``core_clk`` pins its repair started at -7.9 ps and reached
+5.8 ps (+11.2 ps without the margin) on its estimate. It routed with no
violation and no slew pin over; its final report read +16.4 ps of setup
and +1.3 ps of hold.

The fourth round (``ECO_VIEW_MARGIN=18 ECO_STRAIGHTEN=1``) stopped in its
setup repair on each of five runs from the third round's database:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'wire7545/Y' and net 'net7544' at grid (193515, 112575): found route to
   1 pins, expected 2

``net7544`` belongs to the register write bus into ``u_beam7``. Its stored
guides hold the driver's GCell on M2 only, and the driver's pin is on M1.
The five runs were:

1. the round as committed in ``c78c8ca``;
2. the detour buffers chosen before the repair but moved after it;
3. a second repair without rebuffering (``-skip_buffering``) after the
   error;
4. the net and its three cells under dont_touch after the error;
5. the net's driver pin connected again after the error, so that the
   global router would route the net anew.

Each stopped on the same pin and net. Run 6 (commit ``a8415d8``) repairs
again with ``-sequence "sizeup,vt_swap"`` after the error. That repair
changed one cell's Vt and left setup at +6.2 ps with the margin (+16.4 ps
without it). The round then moved two buffers out of detours:
``place5966`` by 37.6 um, and ``place6079`` by 51.4 um, which had stood
26.2 um outside its nets' box. It routed with no violation and no slew pin
over, and its final report read +16.5 ps of setup and +1.3 ps of hold.
``DRT-1231`` did not occur in any round of the third try.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, final report (ps)
     - Hold, final report (ps)
     - Slew pins over
     - Router violations
     - ``uc_sync`` to core / scan reference, slow (ps)
   * - 1 (after two mending passes)
     - -20.0
     - +1.3
     - 0
     - 0
     - -3.6 / -8.1
   * - 2
     - +10.1
     - +1.2
     - 0
     - 0
     - -3.6 / -8.1
   * - 3
     - +16.4
     - +1.3
     - 0
     - 0
     - -3.6 / -7.5
   * - 4 (``eco``)
     - +16.5
     - +1.3
     - 0
     - 0
     - -3.6 / -7.5

At the fast corner ``uc_sync`` read -3.8 ps against the ``core_clk``
reference and -6.6 ps against the ``scan_clk`` reference.

Sign-off of the fourth round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/psc_top.toml --record -j 6`` on the ``eco`` variant
first failed only ``levels``, since this build had no sign-off run of the
partition of its own. Its power then lacked the partitions' 75.5 mW
(64.0 mW in place of 139.5 mW). ``signoff run signoff/psc_beam.toml
--release`` then passed in the same build (27 passed), and the top's
record run again passed:

.. code-block:: text

   SIGNOFF PASS psc_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's rows of ``runs/signoff.csv``. Figures of that run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``, slow
     - +15.0 (``uc_sync`` to ``u_slot_timer.strobe``)
     - +32.1
   * - ``func``, typical
     - +101.6
     - +20.9
   * - ``func``, fast
     - +146.5
     - +8.2 (``u_deskew_buffer5.pair_low[22]`` to ``u_deskew_buffer7.vec_symbol[0]``)
   * - ``shift``, slow
     - +722.4
     - +18.4
   * - ``shift``, typical
     - +803.8
     - +14.5
   * - ``shift``, fast
     - +844.6
     - +8.2

- Cells: 12,947 placed, 7,194 logic cells, cell area 1,776.0 um2 (release
  1.0: 12,513 and 1,724.7 um2). SLVT 7.1% (``scripts/layout_figures.tcl``).
- Static drop: 1.45% VDD, 1.56% VSS (10.9 mV), with the feed points under
  the assumed chip M8 grid (estimate).
- Power: 139.5 mW on the workload, of which 132.4 mW are the SRAMs and
  the partitions as their views and own runs state (estimate).
- Slew: 80.4 ps at the worst pin (``u_beam3/vec_data[102]``, limit
  100 ps). Clock slew: 35.1 ps (limit 60 ps). ``core_clk`` port skew:
  18.3 ps at the slow corner (limit 45.5 ps).
- DRC: the deck ran on 105 of the die's 525 windows, and no marker was
  judged (67,146 markers in 17 rules that stock blocks break too).

Hold buffers of the final database by the first endpoint behind them
(``scripts/hold_buffers.tcl``): 1,347 in all, against 886 in release 1.0.
Of these, 1,182 sit before other registers, 107 before SRAM inputs and 58
before the SRAM launch registers. The rounds added 73 to the base's 1,274,
all before other registers (release 1.0's rounds added 16, from 872 to 888
by the same script). Of the 461 more than release 1.0, about 220 come from
the derated views (clean-2's base), 165 from the schedule (at the SRAM
inputs and the launch registers) and 73 from the rounds.

Flat timing of these netlists passed in both modes at both corners
(flat-11, ``runs/flat_11.rst``): every ``core_clk`` sink within 64.4 ps
at 561.0 ps of insertion. The scan shift simulation of the routed
netlists passed at both levels (``scripts/scan_shift_check.sh``: 16
chains of the partition, 136 of the top).

Not done in this try
~~~~~~~~~~~~~~~~~~~~

- ``eco_check.tcl`` does not read the router's violations. The second
  try's first round ended with two, which nothing stopped. Sign-off's DRC
  judges the final GDS, on the windows that it draws.
- The fourth round's setup repair ran by upsizing and Vt swaps alone
  after RSZ-0074. The cause in OpenROAD's resizer was not traced further.
- The whole chain of ``make -C flow/psc_top eco`` ran in one go only in
  clean-3 (``runs/clean_3.rst``). In this try each round was started by
  hand, with the arguments that the ``eco`` target gives, and the first
  round's second mending pass by ``make eco-mend``.
