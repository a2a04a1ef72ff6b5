beam-route-10: the partition with SF_BLOCKS taken at the SOSF vector
=====================================================================

The partition rebuilt from synthesis (``make -C flow/psc_beam finish``) in
a fresh clone at ``ab08375``, the first commit with the new ``SF_BLOCKS``
rule: each partition copies ``SF_BLOCKS`` at a start and with the vector
that carries the SOSF markers, and its assembler takes the copy at its next
superframe start (``doc/interface.rst``, the ``SF_BLOCKS`` row). The flow is
beam-route-9's. The views were written again at ``9856148``, where the fast
view's clock-to-output arcs take the earliest path; nothing else that the
partition's layout reads changed between the two commits. The run then went
on as clean-5 (``runs/clean_5.rst``).

Cause of the RTL change
-----------------------

Each assembler took ``SF_BLOCKS`` at its own superframe start, and the beams
may lead one another by up to 504 symbols. A broadcast write that landed
between the leading beams' start and the lagging beam's gave them different
lengths, and from then on the beams' SOSF no longer left together. The
superframe run of the top testbench now lands such writes once between a
start and the release and once after it, with one lane 300 symbols behind.
On the previous RTL (``4cba634``) it fails::

    BENCH ERROR at 12888256500 fs, core edge 14175: read 2952: no legal timing gives the outputs (1 combinations)
        beam 2: seen I 1447 Q 1447, expected I -427 Q 1194
    BENCH ERROR at 13866340500 fs, core edge 15251: SOSF of beams 00000100 ended on output symbol 3767, that of the other beams did not

and on the new RTL every beam's superframes run 4,428, 2,952 and then ten
times 1,476 symbols, with every output symbol as the model gives it. The
second message comes from a check that does not use the model: with
identity coefficients each beam's output carries its own SOSF field, which
must end on the same output symbol on all eight outputs. The spectrum run
had written ``SF_BLOCKS`` after reset without a start, which now applies one
superframe later, so it issues a start after the write.

Layout
------

Synthesis gave 16,194 cells (beam-route-9: 16,098), and the stripe grew to
188.784 x 23.76 um at the same 58%. The tree step's hold repair inserted 782
HB4 cells; detailed routing ended without violation and the routed repair
found nothing within 10% of a limit. The setup swaps found no candidate::

    setup_swap: before, setup 2.0 ps, hold 4.9 ps, 7 endpoints under 10 ps
    setup_swap: 0 cells swapped to a faster Vt

Sign-off
--------

``signoff run signoff/psc_beam.toml --release -j 6``, run again after the
testbench and model for the new rule landed (``0487c8b``); the first run,
with the previous testbench, had failed only its bench-based checks, on the
spectrum run. The clone has no locked files beside it, so ``lock`` was not
applicable there; CI compares them::

    SIGNOFF PASS psc_beam: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - beam-route-9
     - beam-route-10
   * - Setup, func, slow
     - +12.0 ps
     - +3.3 ps
   * - Hold, func and shift, fast
     - +5.0 ps (shift)
     - +8.6 ps
   * - Cell area
     - 2,959.2 um2
     - 2,979.7 um2
   * - Placed cells (fill and taps aside in beam-route-9)
     - 17,718
     - 17,919 (sign-off's count)
   * - Power, func workload
     - 9.52 mW
     - 9.49 mW
   * - Static drop
     - 0.49%
     - 0.49%
   * - Utilization, routed
     - 70.9%
     - 70.9%
   * - Clock entry, ``core_clk`` and ``lane_rclk``
     - 10.3 and 2.2 um
     - 10.1 and 2.2 um
   * - Scan shift
     - 3,131 flops
     - 3,140 flops, 16 chains
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The setup slack is thin: seven endpoints end within 10 ps, and no Vt swap
was left that kept the hold guard. The bench's RTL runs summed to 50.8 s in
this sign-off, with the top's flow running beside it; the same runs took
29.0 s on a quieter machine, against the 40 s that the bench aims at.
