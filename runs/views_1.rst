views-1: the partition's timing views against flat timing, and their two causes
===============================================================================

Sessions on the release 1.0 databases (beam-route-3, top-route-5 ``eco``,
the netlists and SPEFs of flat-9), at commit ``7c26e21`` and then with the
view writer of the next commit, to find why the partition's view read -17.8
to +33.6 ps off flat timing on the forty worst partition inputs
(``runs/flat_7.rst``).

First cause: no OCV derate in the check values
----------------------------------------------

The slow view written again with the SDC's derates set to 1.0 is the same
file, byte for byte, as the one written with 0.95 and 1.05: OpenSTA's
``write_timing_model`` sets the derating factors aside while it times the
block. The level above derates the view's delay arcs, but not its setup and
hold values. For ``reg_wdata[7]`` into ``u_registers.sf_blocks[7]`` at a
26 ps input edge, the partition alone reads (ps):

.. list-table::
   :header-rows: 1

   * -
     - without derates
     - with 0.95 / 1.05
   * - data path behind the pin
     - 334.0
     - 350.7
   * - capture clock, port to flip-flop
     - 261.0
     - 248.0
   * - slack against the same budget
     - 414.5
     - 384.7

so the setup value lacks about 30 ps there. Hold values lack about 23 ps
on ``scan_in[9]`` (18.2 ps on the clock, 5.1 ps on the data).

Second cause: the clock edge at the partition's clock pins
----------------------------------------------------------

Flat timing's path through ``u_beam7/reg_wdata[7]`` (slow ``func``, flat-9)
reaches the partition's ``core_clk`` pin with a 76.9 ps edge, through the
top's ``clock_balance_core_clk_pin_7`` (BUFx4), and counts 264.2 ps with the
early derate from that pin to the capturing flip-flop; the view was written
with a sharp edge at the clock ports (its drivers are left out, see
``flow/psc_beam/abstract.tcl``), which gives 248.0 ps. The first stage, the
partition's clock multiplexer, takes 98.7 ps on the slow edge.

The edges that the top delivers, read at each partition's pins on
top-route-5 ``eco`` (max of rise and fall, worst partition):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk``
     - ``scan_clk``
     - ``lane_rclk``
   * - slow
     - 73.5
     - 86.9
     - 24.4
   * - typical
     - 49.4
     - 58.0
     - 16.0
   * - fast
     - 36.7
     - 42.9
     - 11.7

All eight partitions lie within 1.5 ps of each other at each corner.

The views against flat timing
-----------------------------

``scripts/partition_inputs.tcl`` (view side) with each slow view on
flat-9's top netlist and slow SPEF, against the flat slacks that flat-9's
session read through the forty pins of the old view's list. Flat minus
view (ps), over the pins that both lists hold:

.. list-table::
   :header-rows: 1

   * - View
     - Pins
     - Least
     - Most
     - Median
   * - release 1.0: no derate, setup at the 100 ps limit, hold at a sharp edge
     - 40
     - -17.8
     - +33.6
     - -4.0
   * - with the derates, check values over the input edge
     - 37
     - +8.2
     - +30.9
     - +16.1
   * - and the clock pins at the edges above (the next commit's views)
     - 37
     - -3.3
     - +19.4
     - +4.6

With both causes taken in, the view reads at most 3.3 ps better than flat
timing, and up to 19.4 ps worse (``u_beam7/reg_wdata[3]``,
``u_beam7/reg_wdata[5]``, ``u_beam7/reg_addr[3]``,
``u_beam7/reg_wdata[11]``, ``u_beam6/reg_wdata[5]``, ``u_beam6/reg_wdata[3]``: 13.3 to 19.4 ps). It is not "within a few ps", and on the worst of them it lies outside the
partition.

On ``u_beam7/reg_wdata[3]`` the view's setup value at the pin's 40.7 ps
edge, 72.4 ps (fall), equals what the partition alone reads with the
derates (301.6 ps of data against 259.7 ps of clock, plus 30.2 ps of setup
time: 72.1 ps), and flat timing counts the same inside the partition (306.1
and 264.2 ps). The difference is in the top's own chain of eight cells from ``_07887_``
(the top's net ``reg_wdata[3]``) to ``place6160``, 28 ps slower in the view
session than in flat timing. ``report_dcalc`` on the same top SPEF reduces the top's nets to other pi
models in the two sessions (C2, Rpi, C1; effective capacitance):

.. list-table::
   :header-rows: 1

   * - Net
     - view session
     - flat timing
   * - ``reg_wdata[3]`` (``_07887_``, reaches a partition pin)
     - 0.45 fF, 0.18, 30.23 fF; 23.5 fF
     - 8.40 fF, 1.23, 22.28 fF; 14.1 fF
   * - ``net6165`` (``place6166`` to ``place6165``)
     - 0.41 fF, 0.28, 31.37 fF; 21.1 fF
     - 7.24 fF, 1.20, 24.54 fF; 14.3 fF

Both nets reach a ``reg_wdata[3]`` pin of a partition (the top SPEF's
``*CONN`` lists it). The totals agree; the resistance does not. The view
gives each input the whole capacitance of the partition's net behind it
(22.3 fF on ``reg_wdata[3]``) as a lumped pin capacitance at that node;
flat timing, which reads the partition's own SPEF behind the pin, finds it
behind that net's resistance (1.2 kohm in the pi model). Flat timing
without the partitions' SPEFs reads C2 1.01 fF, Rpi 0.46, C1 7.36 fF on
``reg_wdata[3]``, the top's side alone. The view therefore loads the top's
drivers of partition inputs more than flat timing does, and reads them
slower: 28 ps over this chain. A view with one capacitance a pin cannot
carry the partition's input wires; the remainder is pessimistic.

The release 1.0 top with the new views
--------------------------------------

The release top's netlist and sign-off SPEFs in ``sta`` with the psc_top
SDC (a session of its own, not sign-off), worst setup / hold (ps):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - release 1.0 views
     - new views
   * - slow, func
     - +17.4 / +32.1
     - +12.1 / +32.1
   * - fast, func
     - +151.6 / +9.9
     - +151.6 / +9.9
   * - slow, shift
     - +685.4 / +18.5
     - +694.7 / -2.9
   * - fast, shift
     - +817.6 / +9.9
     - +820.2 / +2.3

The shift hold miss is the die's ``scan_in[9]`` into ``u_beam0``, where the
new view asks 21 ps more hold. Flat timing reads +34.1 ps on that path, but
with its own port reference for the scan ports (a register of ``u_beam3``),
so the two figures do not compare. The top built on the new views by the
clean run of the next commit (clean-2, ``runs/clean_1.rst``) has no miss
there; its sign-off failed on hold at ``uc_sync`` instead.
