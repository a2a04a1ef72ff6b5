flat-11: release 1.1's top, flat, in both modes at both corners
================================================================

``scripts/flat_timing.sh`` (commit ``a8415d8``) on the sign-off netlist and
SPEFs of top-route-6's ``eco`` variant (third try, fourth round), with the
partition's sign-off netlist and SPEFs of clean-2, whose partition layout
is release 1.0's. The views that the top was closed on are the derated
views of ``b1008eb`` (byte for byte those of clean-3). One ``sta`` session
for each mode and corner, without the OCV derates. The run passed:
``flat_timing: PASS``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Release 1.0 (flat-9, clean-1): setup / hold (ps)
   * - ``func``, slow
     - +16.5
     - +14.8
     - +18.0 / +14.8
   * - ``func``, fast
     - +150.3
     - +7.8
     - +153.5 / +7.8
   * - ``shift``, slow
     - +449.1
     - +14.8
     - +421.4 / +14.8
   * - ``shift``, fast
     - +675.5
     - +3.5
     - +651.1 / +6.0

The worst ``func`` setup path at the slow corner lies in the top
(``u_regs.issue_beam[1]`` to ``u_apb_bridge.resp_rdata[17]``, +16.5 ps),
and the worst into a partition is the register bus into ``u_beam7``
(``u_apb_bridge.req_addr[4]`` to ``u_beam7/u_registers.reg_rdata[0]``,
+26.9 ps). In release 1.0 the register write bus into ``u_beam7`` was the
worst path (+18.0 ps on clean-1, +5.1 ps on the second machine). The
worst write-bus pin now reads +33.1 ps flat (``u_beam7/reg_wdata[0]``,
table below), more than the 13 ps by which that bus moved between the two
builds of release 1.0.

Clocks at the slow corner, in ``func``:

.. code-block:: text

   PASS core_clk_insertion_ps             561.0  limit <= 595
   PASS core_clk_skew_ps                   64.4  limit <= 100
   INFO core_clk_flop_skew_ps              48.3  limit -
   INFO core_clk_macro_offsets_ps    -16.0..+1.8  limit -
   INFO core_clk_sink_slew_ps              65.6  limit -
   PASS lane_rclk0_insertion_ps           267.2  limit <= 595
   PASS lane_rclk0_skew_ps                 11.4  limit <= 80

Over the 18,805 ``core_clk`` sinks the latest is
``u_deskew_buffer2.pair[15]`` (561.0 ps), the earliest
``u_deskew_buffer1.u_sram.u_ram/clk`` (496.6 ps). The eight SRAM clock
pins lie 16.0 ps before to 1.8 ps after the earliest flip-flop. All eight
lane clocks read 267.2 to 267.7 ps and 11.4 ps. The 16 Gray buses pass
(179.0 ps worst, 32.5 ps widest spread), as in release 1.0. The script
judges clock insertion and skew at the slow corner only. At the fast
corner, ``scripts/clock_spread.tcl`` (information only, sourced as
``FLAT_CASE`` in a fast session of each mode on the same netlists) read:

.. code-block:: text

   fast func core_clk: 18805 sinks, insertion 350.3 ps, every sink 60.7 ps, flip-flops 55.2 ps,
     macro offsets -5.6, -5.1, -3.2, -0.2, -0.0, +1.4, +4.6, +5.0 ps
   fast shift scan_clk: 26845 sinks, insertion 458.0 ps, every sink 90.0 ps, flip-flops 90.0 ps,
     macro offsets +2.2, +2.7, +4.7, +7.6, +7.8, +9.2, +12.4, +12.8 ps

In ``shift`` at the slow corner ``scan_clk`` read 763.9 ps of insertion
and 155.3 ps over every sink, with the SRAMs 10.4 to 28.2 ps after the
earliest flip-flop; the specification sets no target for ``scan_clk``.

The partition's views against flat timing
-----------------------------------------

``scripts/partition_inputs.tcl``: the view side on the top's sign-off
netlist and slow SPEF with the slow view wrote the forty worst partition
inputs by setup slack. The flat side read the same pins in the slow
``func`` session of ``flat_timing.tcl``. Flat minus view, in ps:

.. code-block:: text

   pin                              view_slack flat_slack difference  view_edge  flat_edge
   u_beam7/reg_addr[4]                    26.3       26.9        0.6       37.4       89.4
   u_beam7/reg_wdata[16]                  30.1       48.4       18.3       34.1       76.7
   u_beam7/reg_addr[5]                    35.0       31.9       -3.1       66.0      100.0
   u_beam7/reg_wdata[0]                   36.2       33.1       -3.1       25.8       71.8
   u_beam7/reg_addr[6]                    38.8       33.3       -5.5       27.1      106.4
   u_beam0/vec_data[19]                   46.0       38.0       -8.0       47.8       49.7
   u_beam7/vec_data[18]                   46.5       39.4       -7.1       32.8       34.5
   u_beam0/slot_start                     50.5       41.0       -9.5       46.5       46.8
   u_beam1/slot_start                     53.9       44.9       -9.0       41.6       41.7
   u_beam7/vec_data[19]                   55.5       48.0       -7.5       36.6       38.5
   u_beam7/vec_data[22]                   62.4       55.8       -6.6       33.5       36.3

(eleven of the forty rows; all forty are in the run's
``partition_pins.txt.flat``, not committed.) Over the forty pins the
difference runs from -9.5 to +18.3 ps. Seven pins are more than 5 ps
optimistic in the view: ``u_beam0/slot_start`` and ``u_beam1/slot_start``
(-9.5 and -9.0 ps), four ``vec_data`` pins (-8.0 to -6.6 ps) and
``u_beam7/reg_addr[6]`` (-5.5 ps). So the target of at least -5 ps is
missed, and ``partition_views:flat_match`` stays in ``signoff/pending``
with this figure.

On the six ``slot_start`` and ``vec_data`` pins the edge at the pin is the
same in both sessions (within 2.8 ps), so the view's table over the input
edge does not explain their difference. The paths through
``u_beam0/slot_start`` were read in both sessions (``report_checks
-through``, one flat ``sta`` session at the slow corner in ``func`` and one
view session). The data arrives at the pin at 887.6 ps in the view and
887.8 ps flat. The difference lies in the capture clock at the partition's
``core_clk`` pin:

.. code-block:: text

   view:  clock_balance_core_clk_pin_0/Y  BUFx4   21.1 fF   50.6 ps  1145.2
          u_beam0/core_clk                          wire     1.8 ps  1147.1
   flat:  clock_balance_core_clk_pin_0/Y  BUFx4   21.0 fF   38.9 ps  1133.6
          u_beam0/u_core_clock_mux.u_mux/A1         wire    27.5 ps  1161.0  (slew 115.1 ps)

The partition's ``core_clk`` pin feeds its clock multiplexer over about
26 ps of wire inside the partition. The view gives that wire's
capacitance as the pin's, so the top's ``BUFx4`` drives it as a lumped
21 fF load, 11.7 ps slower than the same driver into the wire's RC in
flat timing. The view's own setup value is computed from the pin
inward, so it holds the wire's delay again. The capture clock therefore
arrives about 10 ps later through the view than flat, and a setup path
captured behind that pin reads about that much better (-9.5 ps here;
``u_beam1/slot_start`` reads -9.0 ps). This part was reasoned from the
two reports; the view's internal clock latency was not read on its own,
and only ``u_beam0``'s paths were read in full. On the register bus pins
the flat edge at the internal loads is 40 to 140 ps slower than the
view's, which makes the view pessimistic there; their spread of -5.5 to
+18.3 ps is consistent with the two effects together.

A view that is at most 5 ps optimistic needs either the partition's clock
multiplexer beside its ``core_clk`` pin, so that the internal wire is
short, or a view written with the top's clock driver at the pin. Neither
is done in release 1.1.

Later trials on the same netlists (views-2, ``runs/views_2.rst``) tested
this reasoning. A stronger driver at the pin (``BUFx12f``, ``BUFx16f``)
left the optimism as it was (-11.1 and -10.7 ps), so the driver's delay
into a lumped load is not its cause. With the wire behind the pin scaled to
5% of its resistance and capacitance, the view read +0.2 to +27.5 ps, never
optimistic: the cause is the RC wire behind the ``core_clk`` pin itself.

Inputs
------

- Top: ``build/signoff/psc_top/layout/final.v`` and
  ``parasitics/SS.spef`` and ``FF.spef`` of the sign-off run
  ``signoff run signoff/psc_top.toml --record`` on top-route-6's ``eco``
  variant, copied aside before the next run.
- Partition: clean-2's ``build/signoff/psc_beam`` netlist and SPEFs.
- The flow's figures are not sign-off figures. Every figure that involves
  an SRAM rests on its typical-only view, so those are estimates.
