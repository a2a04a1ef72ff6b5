views-2: the partition's core_clk pin and the view's optimism
=============================================================

Sessions on release 1.1's sign-off netlists and SPEFs (clean-3, the same
files as top-route-6's ``eco`` variant and beam-route-3) and on clean-3's
slow view of the partition, to test the cause that flat-11 gave for the
view reading up to 9.5 ps better than flat timing (``runs/flat_11.rst``),
and then a change of the partition that removes it. Each trial runs
``scripts/partition_inputs.tcl`` through ``scripts/view_trials/run_trial.sh``:
the view side lists the forty worst partition inputs by setup slack
through the slow view, and the slow ``func`` session of
``scripts/flat_timing.tcl`` reads the same pins flat. The trial tools are
in ``scripts/view_trials/`` (committed with this record). Figures of the
top rest on the partition's view and the SRAM's typical-only view, so they
are estimates. Flat minus view, in ps: a negative figure is a view that
reads better than flat timing.

Trial A: a stronger driver at the partition's core_clk pin
-----------------------------------------------------------

Flat-11 reasoned that the view gives the 26 ps wire from the partition's
``core_clk`` pin to its clock multiplexer as the pin's capacitance, so that
the top's ``BUFx4`` at the pin drives a lumped 21 fF, 11.7 ps slower than
into the wire's RC flat, and that a stronger driver would leave less of
that error. ``scripts/view_trials/driver_swap.tcl`` swaps the eight
drivers (``clock_balance_core_clk_pin_0`` to ``_7``) in both sessions,
with the routed parasitics of the ``BUFx4``:

.. list-table::
   :header-rows: 1

   * - Driver at each partition's core_clk pin
     - Flat minus view, 40 pins
     - ``u_beam0/slot_start``: view / flat slack
   * - ``BUFx4`` (as built; flat-11)
     - -9.5 to +18.3
     - +50.5 / +41.0
   * - ``BUFx12f``
     - -11.1 to +16.7
     - +27.5 / +16.4
   * - ``BUFx16f``
     - -10.7 to +17.1
     - +27.9 / +17.2

The stronger driver moves both sessions by about the same amount (the
capture clock comes 23 to 25 ps earlier), and the view's optimism stays,
1.2 to 1.6 ps larger. So the driver's resistance against a lumped load
is not what makes the view optimistic, and flat-11's reasoning on that
point does not hold. The views of this trial were written at the edge that
the ``BUFx4`` delivers (73.5 ps at the slow corner); the faster edge of the
stronger drivers was not written into a view.

Trial B: the same netlists with a short wire behind the pin
------------------------------------------------------------

In the partition's slow and fast SPEFs, net ``core_clk`` (the pin to the
multiplexer's ``A1``, 105 um: 20.4 fF, 2.2 kohm in nine segments) was
scaled to 5% of its resistance and capacitance
(``scripts/view_trials/scale_spef_net.py``). The slow view was written
from the scaled SPEF by ``flow/psc_beam/abstract.tcl`` with a ``core_clk``
edge of 15 ps (the view session then read 13.9 ps at the pins), and the
flat session read the scaled SPEF for all eight copies:

.. list-table::
   :header-rows: 1

   * - Partition's core_clk net
     - Flat minus view, 40 pins
     - Pins more than 5 ps optimistic
   * - as routed (flat-11)
     - -9.5 to +18.3
     - 7
   * - R and C at 5%
     - +0.2 to +27.5
     - 0

With a short wire behind the pin the view is never optimistic. The six
``slot_start`` and ``vec_data`` pins that read -9.5 to -6.6 ps now read
+0.2 to +2.6 ps; the register bus pins stay pessimistic (+3.8 to +27.5 ps),
by the lumped capacitance of the data nets behind their pins (views-1).
The capture clock in this trial arrives about 25 ps earlier than in the
layout, since nothing was balanced again, so the slacks themselves are not
the design's; only the difference between the sessions is read.

So the cause is the RC wire behind the partition's ``core_clk`` pin: no
view written at a fixed pin edge gives the top's driver into that wire
and the wire's slow edge at the multiplexer (115.1 ps flat) as flat timing
does. A partition whose ``core_clk`` pin feeds a cell beside the pin
leaves the top a load that a view gives exactly.

Trial C: a buffer beside the core_clk pin (beam-route-4)
--------------------------------------------------------

``flow/psc_beam/clock_ports.tcl`` (``BEAM_CLOCK_PORT_BUFFER=1``) inserts a
``BUFx12f`` between the pin and the multiplexer, 10 um inside the east
edge, before the detailed placement of the placement stage. The partition
was built again from that step (``3_5_place_dp``), from clean-3's placed
database; the stages before it are clean-3's. Three runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - ``core_clk`` and ``scan_clk`` buffered, each buffer at the core's
       east edge
     - stopped in global route: 50 overflows (``GRT-0116``), all at x = 182
       to 185 um beside the pins
   * - 2
     - both buffered, 10 um inside the edge
     - the tree builder built a tree of its own on the buffered ``scan_clk``
       net to both root multiplexers, and hold repair after the tree
       stopped at -127.6 ps on ``lane_word[4]`` (``RSZ-0064``; ``RSZ-0032``
       reported 159 hold buffers, against clean-3's 3,311); global route then stopped with 39
       overflows at the same place, where the ``core_clk`` multiplexer had
       stayed (x = 184.4 um; clean-3's tree step leaves it at 81.0 um)
   * - 3 (beam-route-4)
     - ``core_clk`` only, 10 um inside the edge
     - routed: after the tree -5.8 ps setup (clean-3: -4.1 ps) and +10.0 ps
       hold with 3,258 hold buffers (3,311); global route without overflow,
       +9.3 ps setup after its repair (+2.9 ps); the multiplexer at 81.0 um
       as in clean-3

The view of beam-route-4 gives ``core_clk`` 4.63 fF, against 20.89 fF.
The views were written at the ``core_clk`` edges that the top delivers
into that pin: 23.3, 16.2 and 12.5 ps at the slow, typical and fast
corners, read in ``func`` through these views on clean-3's top netlist and
SPEFs (``scan_clk`` 88.7, 59.6 and 44.2 ps there, against the 86.9, 58.0
and 42.9 ps of views-1, which stay). A first set written at a guess of
14.0, 10.0 and 8.0 ps was replaced; a top run started on it was stopped in
its tree step and started again on the new set.

Sign-off of beam-route-4 (``signoff run signoff/psc_beam.toml``, not under
the release bars), run after its GDS step: ``SIGNOFF FAIL``, 26 checks
passed. Setup +2.273 ps (beam-route-3: +4.436 ps), hold +3.466 ps
(``shift``, fast; beam-route-3: +6.888 ps), 9.4438 mW (9.4382 mW),
3,060.3 um2. Failed:

- ``electrical``: 41 pins over the 320 ps slew limit at the slow corner
  (47 at the fast), worst 345.9 ps. Forty are loads of one net,
  ``net2104`` from ``place2105`` (``BUFx10``, 108 loads); the other is a
  scan input, ``u_assembler.frame_index[7]`` ``SI`` (321.3 ps, on
  ``scan_buffer13_out``). The flow's repair holds slew to 80% of the limit
  against placement and global-route estimates; these routed nets came out
  longer.

A first sign-off run before the GDS step also failed ``drc`` and ``lvs``
for the missing file; both passed once the GDS was written.

So beam-route-4 is no release partition: its slew miss needs a repair of
that net in the partition flow. It serves to judge the view.

The top on beam-route-4's views (top-route-7)
---------------------------------------------

The top was built again from clean-3's placed database (``3_place.odb``,
placed on release 1.1's views) through the tree, global and detailed
route, with the flow of release 1.1 and beam-route-4's views; then its four
ECO rounds (``make -C flow/psc_top eco``). On the routed base, before any
ECO round, ``scripts/view_trials/run_trial.sh`` with the top's and the
partition's flow netlists and SPEFs (the flow's SPEF is the same file as
sign-off's slow one, apart from its date line; checked on clean-3's
partition and top) and beam-route-4's slow view:

.. list-table::
   :header-rows: 1

   * - Routed base
     - Flat minus view, 40 pins
     - Least on a ``slot_start`` or ``vec_data`` pin
   * - top-route-6 (release 1.1, clean-3's ``base``)
     - -8.0 to +19.0
     - -8.0 (``u_beam0/vec_data[19]``)
   * - top-route-7 on beam-route-4
     - +1.2 to +22.3
     - none among the forty

With the buffered pin the view is nowhere optimistic on the forty worst
partition inputs. It stays pessimistic on the register bus pins, by up to
22.3 ps (``u_beam7/reg_addr[3]``, edge 157.3 ps in the view against
269.2 ps at the loads flat), from the lumped capacitance of the data nets
behind those pins (views-1).

The same flat session read, on top-route-7's routed base: setup -21.6 ps
on three top paths (``u_regs.issue_beam[1]`` to
``u_apb_bridge.resp_rdata[27]``, 88 ps of skew between launch and
capture; top-route-6's base: +1.4 ps), hold +16.3 ps, ``core_clk``
569.9 ps of insertion and 96.7 ps over every sink (flip-flops 81.8 ps,
SRAM clock pins -15.0 to +8.0 ps from the earliest flip-flop;
top-route-6's base: 559.8, 64.2 and 48.3 ps). The latest sink is an SRAM
launch register, ``u_deskew_buffer2.pair[35]``: the tree step's balance of
that group added 40 buffers here against 4 in top-route-6.

The ECO rounds of top-route-7 (the top's own figures, through the views,
at the start of each round and after its repair, before placement; ps):

.. list-table::
   :header-rows: 1

   * - Round
     - Before: setup / hold / slew pins
     - After repair: setup (without the view margin)
   * - 1 (base to eco1)
     - -21.6 / -11.1 / 4
     - +5.4; the routed result had 41 slew pins, mended to 1 and then 0
   * - 2 (eco1 to eco2)
     - -15.6 / -3.0 / 0
     - +1.5
   * - 3 (eco2 to eco3; 15 clock sinks moved, 18 ps view margin)
     - -0.3 / -3.0 / 0
     - -0.3 (-18.3 with the margin; ``RSZ-0075`` on the write bus drivers)
   * - 4 (eco3 to eco; 3 buffers out of detours)
     - +1.2 / -3.1 / 0
     - +1.2 (-16.8 with the margin)

The hold figures of the rounds count the flow's hold margin; every round
left its strict check with no slew pin over.

On top-route-7's final netlists (``eco``), the same trial:

.. code-block:: text

   pin                              view_slack flat_slack difference  view_edge  flat_edge
   u_beam1/slot_start                     34.1       33.7       -0.4       44.2       44.3
   u_beam0/slot_start                     29.6       29.3       -0.3       51.0       51.2
   u_beam7/reg_wdata[1]                   13.3       15.0        1.7       39.0      104.6
   u_beam6/reg_wdata[0]                   32.8       35.2        2.4       23.0       61.4
   u_beam6/reg_wdata[2]                   19.8       22.5        2.7       26.9       82.0
   u_beam7/reg_wdata[0]                   37.0       40.2        3.2       27.9       66.8
   u_beam7/reg_wdata[8]                   32.3       35.7        3.4       59.7      165.7
   flat minus view over 40 pins: -0.4 to 23.0 ps

(seven of the forty rows.) The view is at most 0.4 ps optimistic, within
the -5 ps asked, on the two ``slot_start`` pins that read -9.5 and
-9.0 ps in release 1.1. The slow ``func`` flat session of this trial read
setup +11.0 ps and hold +16.3 ps, ``core_clk`` 565.2 ps of insertion and
92.2 ps over every sink (flip-flops 76.7 ps, SRAM clock pins -15.4 to
+7.5 ps from the earliest flip-flop). The fast corner and ``shift`` were
not run on these netlists.

Sign-off of top-route-7 (``signoff run signoff/psc_top.toml``, not under
the release bars, with beam-route-4's sign-off in the same build):
``SIGNOFF FAIL``, 26 checks passed, ``drc`` among them. Hold +3.912 ps,
139.58 mW, 1,774.6 um2 (top-route-6: +8.2 ps, 139.51 mW, 1,776.0 um2).
Failed:

- ``levels``: beam-route-4's own sign-off failed (above).
- ``slack``: setup -1.752 ps at the slow corner in ``func``, one endpoint,
  ``u_apb_bridge.req_wdata[5]`` to ``u_beam7/reg_wdata[5]``, through the
  view, which is pessimistic on the register bus pins: flat timing reads
  +18.7 ps through ``u_beam7/reg_wdata[5]``, 20.5 ps better than the view
  (-1.8 ps).
- ``macros``: the partition's LEF differs from the one that the placed top
  was made with (obstructions 0.037 against 0.043 um from the bottom edge),
  since the top was placed on release 1.1's views.
- ``clocks``: clock slew 73.3 ps against 60 at the typical corner on
  ``u_deskew_buffer2.pair[35]``, an SRAM launch register on a leaf that
  the tree step's balance gave 40 buffers (top-route-6: 4); the same sink
  is the latest, which puts the skew over every sink at 92.2 ps against
  64.4 ps in release 1.1.

What the trial shows, and what a release needs
----------------------------------------------

The buffered ``core_clk`` pin removes the views' optimism at its cause:
-0.4 to +23.0 ps on the final netlists, against -9.5 to +18.3 ps in
release 1.1. It is no release: beam-route-4 misses sign-off's slew limit
on 41 pins, and top-route-7 misses its setup by 1.8 ps, its clock slew on
one leaf and the LEF match (and ``levels``, through the
partition), and neither level was rebuilt from a clean checkout. A release with ``BEAM_CLOCK_PORT_BUFFER=1`` needs the
partition's slew repaired on those two nets, the top placed on the new
views, the SRAM launch group's leaf balanced without the long leaf, and
a clean ``make signoff``. Until then the switch stays off and the
project row ``partition_views:flat_match`` stays in ``signoff/pending``.

Commands
--------

For each trial, with the seven inputs named in ``run_trial.sh`` pointing at
clean-3's ``build/signoff/psc_top`` and ``build/signoff/psc_beam`` netlists
and SPEFs and at ``build/beam_flow/views/psc_beam_slow.lib``:

.. code-block:: sh

   VIEW_TRIAL_CASE=scripts/view_trials/driver_swap.tcl VIEW_TRIAL_CELL=BUFx12f_ASAP7_75t_L \
     scripts/view_trials/run_trial.sh OUT/x12f
   VIEW_TRIAL_CASE=scripts/view_trials/driver_swap.tcl VIEW_TRIAL_CELL=BUFx16f_ASAP7_75t_L \
     scripts/view_trials/run_trial.sh OUT/x16f
   python3 scripts/view_trials/scale_spef_net.py SS.spef short/SS.spef '*15664' 0.05   # and FF
   # slow view from short/SS.spef: flow/psc_beam/abstract.tcl with ABSTRACT_SPEF=short/SS.spef,
   # ABSTRACT_CORNER=slow and VIEW_CLOCK_EDGES_slow="core_clk 15.0 scan_clk 86.9 lane_rclk 24.4"
   BEAM_SPEF_SLOW=short/SS.spef BEAM_SPEF_FAST=short/FF.spef BEAM_VIEW_SLOW=short/psc_beam_slow.lib \
     scripts/view_trials/run_trial.sh OUT/short

``*15664`` is net ``core_clk`` in the name map of clean-3's partition SPEF.
Trials A and B were run twice, once from working copies of the tools and
once from the committed ones, with the same figures; the second run of
trial B read the view written in the first, from the same scaled SPEF
(compared byte for byte). The routed-base and final trials of top-route-7
ran from the committed tools. beam-route-4 ran from ``3_5_place_dp`` with
``clock_ports.tcl`` as in commit ``4787845`` before the switch was added
(the same steps, always on); top-route-7 ran with the top's flow of
release 1.1.
