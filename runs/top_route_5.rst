top-route-5: the top to GDS on the mended grid, three ECO rounds, signed off
===========================================================================

The placement of top-route-4's last floorplan (stack against the north
end, soft blockages over the stack's ends with their taps, commit
``bfe2fc3``) taken on to GDS with ``make -C flow/psc_top finish``, then the
ECO rounds of ``make -C flow/psc_top eco`` (``flow/psc_top/eco.tcl``), on
5 threads (``CPUS=0-4``) throughout. It was signed off after four rounds,
and its databases are release 1.0's. The partition is beam-route-3,
through its routed views.

Global and detailed route
-------------------------

Global route had no overflow (25.6% usage, 240,407 um of wire), and its
repair left setup at +6.6 ps at the slow corner against its 15 ps margin,
with three slew pins over (``u_beam0/asm_start`` 155.5 ps, two register
bus pins of ``u_beam7``) and 101 hold buffers added. Detailed routing took
991 s. The routed ``base`` variant's own report read::

    setup -13.35 ps (2 endpoints), hold 2 endpoints, 7 slew pins over

Sign-off's layout groups on ``base`` (``--only
placement,macros,grid,routing,power,ir,lvs,goals -D variant=base``) passed
placement, grid, macros, routing, power, drop and LVS: the grid fault of
top-route-3 is gone, and the static drop is 1.56% (10.9 mV) against the
top's 2%. The rows ``psc_top:grid``, ``psc_top:macros`` and ``psc_top:ir``
left ``signoff/pending``.

ECO rounds
----------

Each round's own figures (``eco.rpt`` of the round), the last two from the
round's routed and extracted input:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (setup / hold / slew pins)
     - After repair, before routing
     - What the round did
   * - ``base`` to ``eco1``
     - -13.3 / -0.3 ps / 7
     - +14.3 / +8.3 ps / 1
     - 180 cells, 361 nets; ``u_beam5/scan_out[12]`` (324.9 ps at its
       loads) buffered at the pin. The router stopped twice with
       ``DRT-1231``: on ``u_beam5/scan_in[0]``, where the retry took out the
       wires of all 418 nets of ``u_beam5``, and on
       ``u_apb_bridge.hold_addr[3]``, whose escaped name the first attempt
       of this run could not find (fixed in ``eco.tcl``, commit
       ``43a2eef``).
   * - ``eco1`` to ``eco2``
     - -8.2 / +7.1 ps / 35
     - +10.8 / +8.4 ps / 5
     - 60 cells, 137 nets. The 35 slew pins were the vector broadcast
       (``vec_data``) into the partitions, up to 254 ps against the view's
       100 ps: those nets had been rerouted when ``u_beam5``'s wires were
       taken out in the first round.
   * - ``eco2`` to ``eco`` (first)
     - +6.9 / +8.6 ps / 0
     - +10.8 / +8.6 ps / 0
     - 5 cells, 12 nets. The flow's final report read setup +11.3 ps and
       no violation.

Sign-off of that first ``eco`` (``signoff run signoff/psc_top.toml
--record``) passed 28 checks and failed one, ``clocks``: the clock slew at
``u_deskew_buffer1.vec_symbol[23]/CLK`` was 76.4 ps at the typical corner,
against 60. The tree builder had hung that register on a leaf buffer 45 um
away. Of the 1,758 register clock pins on the top's leaves, ten stood 44 to
49 um from their leaf buffer, and every other one within 17 um (3.5 um in
the median). Setup was +11.3 ps (slow), hold +9.9 ps (fast), drop 1.56%,
power 139.3 mW.

Flat timing of it (flat-7, ``runs/flat_7.rst``) missed setup by 3.2 ps on
one endpoint, the register write bus from ``u_apb_bridge.req_wdata[1]``
into ``u_beam7``, the copy farthest from the bridge, where the top's own
run read +12.5 ps through the partition's view. Over the forty worst
partition inputs, flat slack differed from the view's by -17.8 to +25.1 ps.
The view is written without OCV derates, and flat timing applies them to
the partition's own clock tree (251 to 261 ps at the slow corner) and to its
paths behind the pin.

The third round was run again from ``eco2``, now as ``eco3``, with two
additions in ``eco.tcl``, switched on for it in ``flow/psc_top/Makefile``:

- ``ECO_CLOCK_SINKS=1``: a register clock pin more than 30 um from its leaf
  buffer moves to the net of the leaf buffer of the same tree that stands
  nearest it. All ten moved, each to within 1.2 to 6.2 um of its new
  buffer.
- ``ECO_VIEW_MARGIN=20``: while the round repairs, each partition's
  ``core_clk`` pin takes the clock's setup uncertainty plus 20 ps (47.3 ps
  in all), and the SDC's value again before the SDC is written.

::

    with the view margin: setup -13.1 ps, hold 6.1 ps, 0 slew and 0 capacitance pins over
    after repair, before placement: setup -8.0 ps, hold 9.0 ps, 0 slew and 0 capacitance pins over
    after repair, without the view margin: setup 12.0 ps, hold 8.6 ps, 0 slew and 0 capacitance pins over
    7 cells more than before, 41 nets touched

The repair with the margin reached -8.0 ps and no further. The flow's
final report of ``eco3`` read setup +10.3 ps and no violation, and its
sign-off (``--record``) passed all 29 checks, clock slew included (35.7 ps
at its worst). Flat timing of it (flat-8) still missed by 5.4 ps on the
same path, which the round had not touched. Its chain of ten buffers runs
from the bridge at y = 181 um to ``u_beam7``'s pin at y = 9 um, but turns
back once: ``place6180`` stood at y = 147.7 um, between its driver at 131.8
and its load at 92.6, about 32 um of wire for nothing, and the repair does
not move cells.

A fourth round (``eco3`` to ``eco``) keeps the view margin and adds
``ECO_STRAIGHTEN=1``: a buffer or inverter whose output has less setup
slack than the round's 10 ps margin, and that stands more than 5 um outside
the box of its driver and its loads, moves to their centroid, unless that
lies over a macro::

    with the view margin: setup -9.7 ps, hold 9.6 ps, 0 slew and 0 capacitance pins over
    detour: place6168 (BUFx24_ASAP7_75t_SL, slack 8.5 ps) 22.6 um outside its nets' box, moved from 215.8 34.8 to 193.2 41.3 um
    detour: place6180 (BUFx24_ASAP7_75t_SL, slack -9.7 ps) 18.3 um outside its nets' box, moved from 196.0 147.7 to 194.6 112.3 um
    2 buffers moved out of detours
    1 cells more than before, 4 nets touched

The figures before routing still read the moved buffers' old parasitics.
The router needed no retry, and the flow's final report read setup
+16.0 ps and no violation.

Sign-off
--------

``signoff run signoff/psc_top.toml --record -j 10`` on the ``eco``
variant::

    SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (estimate: partition and SRAM views)
     - top-route-3 (``eco1``)
     - top-route-5 (``eco``)
   * - Setup, func, slow / typical / fast
     - -73.2 / +107.4 / +152.9 ps
     - +15.8 / +105.1 / +151.4 ps
   * - Hold, func, slow / typical / fast
     - +23.5 / +17.5 / +8.6 ps
     - +32.1 / +19.8 / +9.9 ps
   * - Setup, shift, slow / typical / fast
     - +700.4 / +779.2 / +820.2 ps
     - +685.4 / +773.5 / +817.6 ps
   * - Hold, shift, slow / typical / fast
     - +23.5 / +13.9 / +7.8 ps
     - +20.8 / +16.8 / +9.9 ps
   * - Slew pins over
     - 43
     - 0 (clock slew at most 35.7 ps)
   * - Static drop
     - not figured (grid in two pieces)
     - 1.56% (10.9 mV), limit 2%
   * - Power, func workload
     - 139.4 mW
     - 139.3 mW
   * - Placed cells / standard-cell area
     - 12,595 / 1,729 um2
     - 12,513 / 1,724.7 um2
   * - Hold buffers (cells named ``hold*``)
     - 1,038
     - 872 in ``base``, 886 in ``eco``

The die is 242.028 x 201.69 um (48,815 um2, 1.200 to 1), both goals met.
DRC found no marker beyond the 17 rules that stock blocks break (105 of 525
windows, as sign-off draws them), and LVS, bench, coverage (mutants 96.7%
of all and 100% of control by the design's own bench), equivalence and the
gate-level runs (``first_sosf_cycle`` 1,693) passed. The scan shift check
traced all 136 chains (1,773 of 1,773 top scan flip-flops) on this
database, and the layout figures passed: top utilization 58.4% of its own
area, partition 73.8%, channels 1.20 um, SLVT 7.4% of the top's cells.

Flat timing of the final ``eco`` is flat-9 (``runs/flat_7.rst``), which
passes.

What the run leaves
-------------------

- The first round's ``DRT-1231`` on ``u_beam5/scan_in[0]`` was not
  explained. Its retry takes out the wires of every net of the partition,
  which is what damaged the vector broadcast; a retry that took out only
  the failing pin's net was not tried.
- The view margin is a repair setting, not a property of the views: the
  partition's views are still written without OCV derates, so the top's own
  sign-off reads setup into the partitions up to about 18 ps better than
  flat timing (``runs/flat_7.rst``).
- The rounds were run one by one; ``make -C flow/psc_top eco`` from a
  clean ``base`` was not run as one command with the final ``eco.tcl``. Its
  first two rounds run the same code as here, the third is the ``eco3``
  round as rerun, and the fourth as run.
