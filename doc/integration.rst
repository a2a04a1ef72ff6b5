Integration notes
=================

``psc_top`` is a hard block of the modulator die, which carries four of them.
Each block takes eight lanes from the encoder die on
its west edge, returns eight precoded symbol streams to the up-converter on its
east edge, and is programmed over APB from its north edge. It contains eight
copies of the hardened partition ``psc_beam`` and eight SRAMs, joined by the
top's own logic and power grid. The ports and registers are specified in
``interface.rst``, and the design is explained in ``plan.rst``.

The clock table and the port registers' arrivals are release 1.1's:
flat-11, the flat timing of top-route-6's ``eco`` variant with the
partition of beam-route-3 (``runs/flat_11.rst``). The other layout figures
on this page are release 1.0's: beam-route-3 and top-route-5 (its ``eco``
variant), both signed off, and flat-9, the flat timing of the two
(``runs/top_route_5.rst``, ``runs/flat_7.rst``). Every
timing and power figure of the top rests on the partition's views and on the
SRAM's typical-only view, so those figures are estimates.

Outline and pins
----------------

The block is a rectangle of 243.324 x 202.770 um in release 2.0 (width by
height, 1.2 to 1; 242.028 x 201.69 um in release 1.1), with its origin at the lower
left corner. Positions below are for the block placed at R0. Every signal pin is on an edge, on M4 on the west and
east edges and on M5 on the north edge. The south edge has no pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - west
     - ``lane_rclk<k>``, ``lane_rst_n<k>``, ``lane_word<k>[63:0]``,
       ``lane_ready<k>``
     - lane 0 at the north end to lane 7 at the south end; the pins of lane
       k lie within the height of partition k
   * - east
     - ``beam_sym<k>[31:0]``
     - beam 0 at the north end to beam 7 at the south end; the pins of beam
       k lie within the height of partition k
   * - east, centre
     - ``core_clk``, ``core_rst_n``, ``uc_sync``
     - within 1.5 um of the middle of the edge
   * - north
     - APB (``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``) and test (``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[135:0]``, ``scan_out[135:0]``)
     - above the east band, from the partitions' east edge to the block's
       east edge
   * - none
     - ``VDD``, ``VSS``
     - M7 straps over the whole block (see below)

Within each range the bit order is left to the pin placer, so the LEF is the
reference for every pin position. The lane pins face their own partition
because each lane goes straight into it, and the east pins of a beam face the
output registers of that beam, which stand against the east edge.

Power
-----

The block has one supply, ``VDD`` (0.7 V nominal, 0.63 V at the slow corner),
and ``VSS``. Its supply pins are the top's M7 straps: pairs of ``VDD`` and
``VSS`` straps, 0.544 um wide, at a 5.4 um pitch, running the full height of
the block. The M7 straps join every partition's M6 supply pins and the straps
over the SRAMs. The block draws 139.3 mW in the sustained
workload (top-route-5; an estimate, since it rests on the partition's and the
SRAM's views, and 132.4 mW of it is the SRAMs' own figure).

The block's static drop is analysed with ideal sources where a chip grid of
M8 straps would cross the block's M7 straps, as written by
``scripts/ir_sources.tcl`` into ``signoff/psc_top.sources.toml``
(``make ir-sources``). The chip grid assumed there is:

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed chip grid
   * - Layer and direction
     - M8, horizontal straps across the whole block
   * - Pitch
     - 21.6 um for each net, one ``VDD`` and one ``VSS`` strap a pitch
   * - Position
     - ``VDD`` at 5.4 um plus a multiple of 21.6 um above the block's south
       edge, ``VSS`` at 16.2 um plus a multiple of 21.6 um
   * - Connection
     - a via stack at every crossing with an M7 strap of the same net
       (450 points on ``VDD`` and 405 on
       ``VSS``)

The chip grid must touch the block at least at these points. A sparser grid,
or one at other positions, makes the block's drop larger than the figure
below.

The specification allows 3% of the supply per rail in all, which is shared
out as 1% in the partition and 2% in the top, each counted from its own feed
points. The partition's drop is 0.43% (beam-route-3) and the top's 1.56%,
10.9 mV (top-route-5), both estimates on the sustained workload's power.
Added at the worst point, the block drops at most about 2.0% from the chip
grid's feed points, so about 1.0% of the 3% is not used by the block. Note
that the limits give the whole 3% to the block, so the drop of the chip grid
down to the M8 straps above is outside this budget and must be covered by
the chip's own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source on the chip
     - Period in the SDC
     - Insertion (slow corner)
     - Skew (slow corner)
   * - ``core_clk``
     - the chip's 1.1 GHz core clock
     - 909 ps
     - 561.0 ps
     - 64.4 ps over every sink: the flip-flops of top and partitions
       spread over 48.3 ps, and the SRAMs' clock pins lie 16.0 ps before
       to 1.8 ps after the earliest flip-flop (release 1.0: 552.7 ps and
       170.6 ps, the SRAMs 43.8 to 109.7 ps early)
   * - ``lane_rclk0`` to ``lane_rclk7``
     - the recovered clock of each lane's PHY
     - 3199.6 ps (312.5 MHz + 100 ppm)
     - 267.2 to 267.7 ps
     - 11.4 ps within each lane
   * - ``pclk``
     - the chip's APB clock
     - 10 ns
     - 621.4 ps
     - 4.8 ps
   * - ``scan_clk``
     - the tester, in test mode only
     - 10 ns
     - 763.9 ps
     - 155.3 ps over every sink (no target; the SRAMs' clock pins 10.4 to
       28.2 ps after the earliest flip-flop)

Insertion is the latest arrival at any sink of the clock, counted from
the clock pin, and skew is the spread of the arrivals over every sink, the
SRAM clock pins included, both flat through the partitions at the slow
corner without OCV derates (flat-11, release 1.1's top-route-6 ``eco``
variant; flat-9 and flat-10 for release 1.0). The
specification limits ``core_clk`` and every lane clock to 595 ps of
insertion, and their skew to 100 ps and 80 ps. In release 1.1 the SRAM
clock pins sit at the early end of that window and the registers that
launch into the SRAM inputs at its late end (``flow/psc_top/clock_schedule.tcl``).
All four kinds of
clock are asynchronous to each other, and every crossing between them is
inside the block.

The port budgets below count from the mean arrival at the registers behind
each interface's ports, which flat-11 gives as: ``core_clk`` 558.4 ps (the
257 port registers of ``uc_sync`` and ``beam_sym``), ``pclk`` 649.7 ps (the
79 APB port registers), and each lane clock 269.6 to 270.1 ps (the 60 lane
registers of its partition). In release 1.0 (flat-9) they were 532.8 ps,
587.8 ps and 269.6 to 270.0 ps.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port
registers, that is, from the clock edge at the clock pin plus the insertion
delay above. All minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Outside the block (max)
   * - ``lane_word<k>``
     - func
     - ``lane_rclk<k>``
     - input 1440 ps (45%)
   * - ``lane_ready<k>``
     - func
     - ``lane_rclk<k>``
     - output 1440 ps (45%)
   * - ``uc_sync``
     - func
     - ``core_clk``
     - input 591 ps (65%)
   * - ``beam_sym<k>``
     - func
     - ``core_clk``
     - output 591 ps (65%)
   * - APB inputs and outputs
     - func
     - ``pclk``
     - 5 ns (50%)
   * - ``scan_out``
     - func
     - its chain's clock
     - output 100 ps, since nothing samples it
   * - every data port
     - shift
     - ``scan_clk``
     - 5 ns (50%)

At the pins, with L the mean arrival at the port's registers (above) and T
the period, the chip must keep to these windows, measured from the clock
edge at the block's clock pin:

* an input may change no earlier than L after the edge and must be stable by
  L plus its budget;
* an output changes no earlier than L after the edge and is stable by L plus
  T minus its budget.

Note that either reset clears ``lane_ready<k>`` at once, asynchronously to
``lane_rclk<k>``, so the encoder must sample it through a synchronizer. The
7 words of skid still count from the fall at the pin.

For example, ``uc_sync`` must be stable within 532.8 + 591 ps of a
``core_clk`` edge at the pin and held until 532.8 ps after the next one, and
``beam_sym<k>`` is stable 532.8 + 318 ps after the edge. Where the
up-converter samples all four blocks on one clock, the skew between their
``core_clk`` pins counts against the 591 ps. The block's Liberty view carries
the insertion in its arcs, so a chip timed with that view sees these windows
directly.

Resets and modes
----------------

Each reset is asserted asynchronously and released through a synchronizer
inside the block, in every domain that it clears. The SDC bounds each reset
from its pin into the block at 909 ps and checks no hold on it. The
chip can therefore release a reset at any time, but must hold it asserted for
at least the length below (from ``interface.rst``, where their effect is
given).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``lane_rst_n<k>``
     - 4 cycles of ``lane_rclk<k>``
   * - ``core_rst_n``
     - 4 cycles of ``pclk``
   * - ``presetn``
     - 4 cycles of ``pclk``

In functional operation (``func``) ``test_mode``, ``scan_en``, ``scan_clk`` and
every ``scan_in`` bit are held at 0. In scan shift and capture (``shift``)
``test_mode`` is 1, a clock multiplexer at the root of every functional clock,
in the top and in each partition, passes ``scan_clk`` instead, the functional
clock pins are held at 0, and ``scan_en`` selects shift (1) or capture (0).

The block has 136 scan chains, each within one clock domain, with at most
300 flip-flops:

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Length
   * - ``scan_in[16k+15:16k]``, ``scan_out[16k+15:16k]``
     - the 16 chains of partition k (beam k), on ``core_clk`` or
       ``lane_rclk<k>`` flip-flops
     - 194 to 199 flip-flops
   * - ``scan_in[135:128]``, ``scan_out[135:128]``
     - the top's own 8 chains, on ``core_clk`` or ``pclk`` flip-flops
     - 84 to 242 flip-flops

Chain k's ``scan_out`` follows its last flip-flop, shifted on the rising edge
of ``scan_clk``. The reset synchronizers are the only flip-flops with an
asynchronous reset and stay off the chains.

Views and what they model
-------------------------

The top was laid out and signed off with the partition as a hard macro, seen
through its own abstract: the LEF from ``write_abstract_lef`` and a Liberty
view at each corner from ``write_timing_model``, written by
``flow/psc_beam/abstract.tcl``. The top's own Liberty view is written the same
way, so it has the same properties:

* Each input's setup value is taken with a 100 ps transition at the pin
  (``VIEW_INPUT_TRANSITION``), its hold value with a sharp edge, and every
  data input carries a ``max_transition`` of 100 ps
  (``flow/common/timing_model.tcl``). The chip must drive every data input
  within 100 ps. Within that limit the setup values are pessimistic and the
  hold values exact for the sharpest edge.
* The clock insertion is inside the arcs, measured with the routed
  parasitics at that corner. The port's driving cell is not counted in.
* Only paths that start or end at a port are modelled. Paths inside the
  block, crosstalk and the supply drop are not, and are covered by the
  block's own sign-off.
* ``VDD`` and ``VSS`` appear as plain input pins without timing, not as
  ``pg_pin`` groups.
* The SRAM (``fakeram_256x64``) has a typical view only, which is read at
  every corner with a 10% derate in place of 5%.
* Each check value is a table over the input edge, from 5 to 100 ps, and
  carries what the block's OCV derates add to it, read as the difference of
  each input's worst slack with and without them (``write_timing_model``
  alone sets the derates aside). The partition's clock pins are read at the
  edges that the top's tree delivers there (``VIEW_CLOCK_EDGES_*`` in
  ``flow/psc_beam/config.mk``), so the partition's own tree is counted as in
  flat timing; the top's own view keeps a sharp clock edge, since the chip's
  edges are not known. On flat-9's netlists these views read 3.3 ps better
  to 19.4 ps worse than flat timing at the forty worst partition inputs
  (views-1), where views without the derates read 17.8 ps better to 33.6 ps
  worse. The top's last two ECO rounds repair with an 18 ps margin at the
  partitions' clock pins (``flow/psc_top/Makefile``), which covers that
  optimism and the spread of the register write bus between builds.

Every timing and power figure of the top rests on the partition's abstract
and on the SRAM's typical view, so these are estimates. So is the static drop,
which rests on that power and on the assumed chip grid. Flat timing across
both levels (``scripts/flat_timing.sh``) reads the partitions' netlists and
parasitics instead of their views, and gives the clock insertion and skew
figures above.

The LEF of each level holds the outline, every pin with its shapes, the supply
straps as ``VDD`` and ``VSS`` pins (M6 in the partition, M7 in the top), and
obstructions over every layer that the block uses, bloated to the outline,
so the chip can route only over the block on M8 and above.

Hand-off files
--------------

``make handoff`` writes every view from the signed-off databases (the routed
partition, and the routed top after its ECO rounds) into ``build/handoff/``
(``HANDOFF_DIR``), one directory a level, and then reads every view back
(``make handoff-check``, ``scripts/handoff_check.sh``).

.. list-table::
   :header-rows: 1

   * - File (``psc_top/`` and ``psc_beam/``)
     - Contents
   * - ``LEVEL.gds``
     - layout; the top's holds the partitions' layout, and the SRAMs as
       empty cells, since the kit's ``fakeram_256x64`` has no layout
   * - ``LEVEL.lef``
     - abstract: outline, pins, supply pins, obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing view at each corner, one corner a session; the fast view's
       clock-to-output arcs follow the earliest path, for hold, and the
       others the latest, for setup
   * - ``LEVEL.v``
     - netlist with the scan chains, without physical-only cells; the top's
       instantiates ``psc_beam`` and ``fakeram_256x64``
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed level; ASAP7 has one RC rule set, so the
       three files hold the same extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, written out flat after the clock tree

Each SDC stands alone. It states its units (ps, fF), and every port budget
names the register clock pin nearest the mean arrival of its clock at all
three corners, as ``-reference_pin``, in place of the computation that the
project's own constraints do when read. On the routed databases of
beam-route-2 and top-route-2, the SDCs written this way gave the same paths
and slacks at the slow corner as the constraints they were written from,
within 1.2 ps where a budget's reference pin differs.

The read-back loads every file of a level in a fresh OpenROAD session, with
the kit's technology and cell views: the LEF, whose one macro must be the
GDS's top cell, the netlist linked against the LEFs and the Liberty of each
corner (every master found, every port a LEF pin), each Liberty at its own
corner, each SPEF on the netlist, and each SDC in a session of its own. Any
warning or error while reading fails it, as does a missing file. It does not
time the views and repeats no sign-off check.

Release 2.0
-----------

Release 2.0 rebuilds both levels with the function of release 1.2 in the RTL
(``plan.rst``, 'Spectral inversion'). The register map is release 1.2's, and
software finds ``SPECTRUM`` through ``BEAM_ID.revision`` (1). For the
integrator:

* the block grows to 243.324 x 202.770 um (49,339 um2), since the partition
  stripe is 2.160 um wider (188.784 um); the pins keep their edges and order,
  and the LEF gives their positions;
* a written ``SF_BLOCKS`` applies on every beam from the same superframe
  (``interface.rst``, the ``SF_BLOCKS`` row);
* each partition's ``core_clk`` and ``lane_rclk`` pins drive a ``BUFx12f``
  beside the pin (``plan.rst``, 'Clock entry of the partition'), so the
  partition's timing views give those pins the buffer's input;
* the figures of the sections above are release 1.1's or release 1.0's, as
  each section says; release 2.0's stand in the README and in the records
  of beam-route-10, top-route-10 and clean-5.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
   * - outline, feed points, power, top drop
     - top-route-5 (``eco``), signed off
   * - partition drop
     - beam-route-3, signed off
   * - clock insertion, skew and port references
     - flat-9, on beam-route-3 and top-route-5 ``eco``
   * - scan chain lengths
     - the scan shift check on beam-route-3 and top-route-5 ``eco``
