flat-10: core_clk skew over every sink
======================================

The specification's ``core_clk`` skew target counts every sink of the
clock, the eight SRAM clock pins included. ``scripts/flat_timing.tcl``
(commit ``a12f0be``) now judges the spread over every sink at the slow
corner, without the OCV derates, and writes the flip-flops' own spread and
the SRAM clock pins' offsets from the earliest flip-flop as information.
Each run below is one ``sta`` session of the script at the slow corner in
``func``.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Insertion (ps)
     - Every sink (ps)
     - Flip-flops (ps)
     - SRAM offsets (ps)
     - Verdict
   * - release 1.0 (clean-1's sign-off netlists and SPEFs)
     - 552.7
     - 170.6
     - 60.9
     - -109.7 to -43.8
     - FAIL
   * - top-route-6, first try, routed base
     - 583.1
     - 99.6
     - 71.2
     - -28.4 to -14.2
     - PASS
   * - top-route-6, second try, routed base
     - 559.8
     - 64.2
     - 48.3
     - -15.9 to +1.9
     - PASS
   * - the same, with ``tests/cases/flat_late_sram_clock.tcl``
     - 644.8
     - 149.2
     - 48.3
     - -15.9 to +133.3
     - FAIL

Release 1.0's netlists are the real bad input: its SRAMs were clocked up to
109.7 ps before the earliest flip-flop for their input hold, so the check
fails them, while their flip-flops alone spread over 60.9 ps.

.. code-block:: text

   PASS core_clk_insertion_ps             552.7  limit <= 595
   FAIL core_clk_skew_ps                  170.6  limit <= 100
   INFO core_clk_flop_skew_ps              60.9  limit -
   INFO core_clk_macro_offsets_ps    -109.7..-43.8  limit -

The case file clocks ``u_deskew_buffer0.u_sram.u_ram/clk`` 150 ps late on
the wire into its pin. The flip-flops' spread stays at 48.3 ps and only the
judgement over every sink sees the fault. It also fails insertion, since
the SRAM pin is then the latest sink, and hold at the SRAM's read
registers (-82.2 ps).

The top-route-6 rows read the flow's ``6_final.v`` and SPEF of the routed
base variant, before any ECO round, with clean-2's partition sign-off
netlist and SPEFs (the same partition layout). They are not sign-off
figures. The lane clocks read 267.2 ps and 11.4 ps in the second try, as in
release 1.0.
