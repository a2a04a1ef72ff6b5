Alignment acceptance run
========================

The statement of work accepts the combiner on one testbench run: lanes at
independent offsets of up to 100 ppm either way and up to 400 symbols apart,
with mixed MODCODs and dummy frames, in which every beam's first start of
superframe must leave the east ports on the same cycle within 100,000 core
cycles. It is the ``acceptance`` run of the top-level testbench
(``tb/psc_top_tb.sv``, task ``run_acceptance``), listed in
``designs/psc_top.json``.

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Setting
   * - Lane periods
     - each lane on its own period, drawn from 3,199.680 to 3,200.320 ps
       (312.5 MHz, +-100 ppm), and its own phase, drawn from 0 to 3.2 ns
   * - Lane skew
     - each lane's first superframe start held back by a draw of 0 to
       1,600 core cycles (0 to 400 symbols at four cycles a symbol), with
       one lane of beams 0 to 3 at 0 and one of beams 4 to 7 at 1,600
   * - Frames
     - short frames of MODCOD 20 (16APSK), 13 (8PSK) and 27 (32APSK), and
       dummy frames (MODCOD 0 with ``dummy``), in a rotation that differs
       from lane to lane; beams 1, 4 and 7 also carry a frame before their
       first superframe start, which the parser must discard
   * - Dummy share
     - one frame in four of each lane's rotation, and the assemblers' own
       dummy frames wherever a lane has no frame ready
   * - Bring-up
     - lanes held in reset for a random time, then released ahead of the
       APB and core resets, and the start command with all eight beams
       enabled

Checks
------

- Every beam's first SOSF symbol leaves its east port on the same core
  cycle, and the cycle is printed as ``FIGURE first_sosf_cycle`` (counted
  from the release of the core reset). Sign-off holds it to 100,000.
- ``RELEASE_CYCLE`` reads back the cycle of the release's first deskew read.
- The eight beams' SOSF cores (256 symbols) and pilot cores (32 symbols) are
  orthogonal after scrambling, which they are only if every beam starts its
  reference scrambler on the same symbol.
- Every output symbol equals the reference model's, and the latency from
  deskew read to east port is checked on every symbol.
- The status counters of every beam read back as the model expects.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``first_sosf_cycle``
     - Run
   * - RTL
     - 1,693
     - sign-off's ``bench`` group of psc_top, release 1.0
       (``runs/release_1_0.rst``), again in clean-1
       (``runs/clean_1.rst``), and in release 1.1's clean-3
       (``runs/clean_3.rst``)
   * - Final netlist of the top (top-route-5 ``eco``), partitions as RTL,
       three random starts and all ones
     - 1,693
     - sign-off's ``gatesim`` group of psc_top, release 1.0: the figure
       line of each of the four acceptance runs on the final netlist
       (``gatesim/final/run.test=acceptance.*.log``), in the release run
       and again in clean-1, which rebuilt that netlist from a clean
       checkout
   * - Final netlist of release 1.1's top (top-route-6 ``eco``), the same
       four runs
     - 1,693
     - sign-off's ``gatesim`` group of psc_top in clean-3, release 1.1

Sign-off's gate-level runs take each netlist with cells from Liberty and no
delay, so the figure does not depend on the layout. The partition's final
netlist is simulated by the partition's own sign-off, whose bench has no
acceptance run; at the top the partitions are simulated from their RTL.
