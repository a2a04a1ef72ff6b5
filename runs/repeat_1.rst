repeat-1: the top's global-route stage across machines
======================================================

Commit ``02b9cfd`` was rebuilt by one ``make signoff`` on a second machine
of the same kind (15 cores, 47 GB). The partition came out as in clean-1
on this machine (``runs/clean_1.rst``), and so did the top's databases up to
the clock tree. The top's repair after global routing, however, inserted
102 hold buffers there against 101 in clean-1, and every later top file
differs a little. Clean-1 built commit ``7c26e21``, whose design, flow,
constraints and scripts are those of ``02b9cfd``. The two commits differ
in records, documents and ``signoff/pending`` only.

We compared the digests of the two builds and then ran the top's
global-route stage alone on this machine, ten times, from clean-1's own
``4_cts.odb``.

Figures of the two builds
-------------------------

The second machine's ``make signoff`` ended with ``signoff: 12 passed, 0
failed`` in 14,771 s, with SIGNOFF PASS at both levels under
``--release``. Its figures, as handed over, against clean-1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-1
     - second machine
   * - psc_beam setup / hold, sign-off
     - +4.436 / +6.888 ps
     - +4.436 / +6.888 ps
   * - psc_top setup, func, slow / typical
     - +15.8 / +105.1 ps
     - +15.6 / +103.0 ps
   * - psc_top hold, worst (shift, fast)
     - +9.9 ps
     - +9.2 ps
   * - psc_top placed cells / hold buffers
     - 12,513 / 886
     - 12,506 / 885
   * - hold buffers of the global-route repair (base)
     - 101
     - 102
   * - first ECO round, before: setup / hold / slew pins
     - -13.3 / -0.3 ps / 7
     - -14.3 / +0.1 ps / 8
   * - flat setup / hold, func, slow
     - +18.0 / +14.8 ps
     - +5.1 / +14.8 ps
   * - flat setup / hold, shift, slow and fast
     - +421.4 / +14.8 ps, +651.1 / +6.0 ps
     - +425.9 / +14.8 ps, +651.6 / +7.8 ps
   * - ``core_clk`` insertion / skew over the flip-flops / over every sink
     - 552.7 / 60.9 / 170.6 ps
     - 550.8 / 59.4 / 169.3 ps
   * - lane clocks, Gray buses
     - 267.7 / 11.4 ps, 179.0 / 32.5 ps
     - the same

The worst flat path of both builds is the register write bus from
``u_apb_bridge.req_wdata[0]`` through ten top buffers into ``u_beam7`` and
288 ps of decode to ``u_registers.sf_blocks[7]``, which moved by 13 ps.

Digests of the two builds
-------------------------

MD5 digests. The second machine's figures were handed over as these
digests and a hold buffer count, and nothing else from that build (logs,
reports, views) was read.

.. list-table::
   :header-rows: 1

   * - File
     - clean-1
     - second machine
   * - top ``1_2_yosys.v``
     - ``3dcc64c7ea14e8e5ea05e1c5bc535d75``
     - ``524c217b32cace39f7c94ac3e5582af3``
   * - top ``2_1_floorplan.odb``
     - ``3a4b708e73aa23828569b17496b7f2da``
     - same
   * - top ``3_3_place_gp.odb``
     - ``e03508605167fb7df68d0aebdfc738dc``
     - same
   * - top ``3_place.odb``
     - ``b572e9867199a6d2da938dd0fdf6aa6c``
     - same
   * - top ``4_cts.odb``
     - ``7d8d6eda1cca0080c3ef6f9614b18f45``
     - same
   * - top ``5_1_grt.odb``
     - ``02e30a86a6c68b6652bfdfa007dcb431``
     - ``da41cd6651230fbab09b36e766d480b4``
   * - partition ``3_place.odb``
     - ``4445e648278fc5bdd67f419bed3bb1c4``
     - same
   * - partition ``6_final.odb``
     - ``4b02aaf9224a0e7bacd133ca21f9fcd3``
     - ``edb4581289b41310dedb1e8be0aea8e6``

Synthesis netlist
~~~~~~~~~~~~~~~~~

The top's netlist names the checkout in each of its 1,816 ``src``
attributes, as a path from the flow directory::

  (* src = "../../../work/clean/rtl/top/psc_top.sv:2.8" *)

With their own checkout paths replaced by clean-1's, the netlists of two builds
on this machine (clean-2 and the stage-by-stage build, from other
checkouts) are the same file as clean-1's, byte for byte. The database
keeps no ``src`` attribute, and ``1_synth.odb`` is the same file in
clean-1 and the stage-by-stage build. We do not know the second machine's
checkout path, so its netlist was not put to the same test. Its later
databases match clean-1's, as a path difference would leave them.

Partition database
~~~~~~~~~~~~~~~~~~

The partition's ``6_final.odb`` also differs between builds of one layout
on this machine. Clean-1, clean-2 (whose partition layout is unchanged) and
the stage-by-stage build share ``4_cts.odb`` (``b75d27f5...``) and have the
same ``6_final.def``, ``6_final.v``, ``6_final.sdc`` and ``route.guide``,
but each has its own ``5_1_grt.odb`` and ``6_final.odb``. The databases have
the same length. Clean-1's and clean-2's ``5_1_grt.odb`` differ in 763
bytes, where short lists of the same object numbers are stored in another
order. Their GDS files differ only in the time stamps of the library and
structure headers (708 bytes), and the SPEF files only in the ``*DATE``
line. The second machine's ``6_final.odb`` is exactly clean-2's. The views
written from clean-1's and from the stage-by-stage build's final databases
are the same files, so this order does not reach the top.

The top's global-route stage
----------------------------

The stage ran in a scratch clone of ``02b9cfd`` whose ``build/`` holds
clean-1's partition views and the top's results up to ``4_cts.odb`` and
``4_cts.sdc``, with logs, reports and objects, copied with their time
stamps. It ran as ORFS ``do-5_1_grt`` with the variables of
``flow/psc_top/Makefile`` (``NUM_CORES=5``) on cores 10 to 14. The
Makefile's own ``grt`` target cannot be used for this, because make would
rebuild from synthesis: the fresh checkout's scripts are newer than the
copied databases.

Besides the default, two settings were tried:

- ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA`` turns off the FMA and AVX2
  code paths that glibc picks at run time. With glibc 2.41 this is the
  spelling that works: ``ld.so --list-diagnostics`` shows both feature bits
  cleared, while ``-AVX2_Usable,-FMA_Usable`` leaves them set. A short C
  test over one million arguments gave 728 different results from ``exp``,
  741 from ``pow`` and 3 from ``log`` with the tunable. The ``openroad``
  binary contains no FMA instruction of its own and takes ``exp``, ``log``,
  ``pow``, ``atan`` and the rest from the system libm, so the tunable covers
  the floating-point paths that depend on the CPU.
- ``setarch -R`` turns off address randomization, in case an order follows
  pointer values.

Every run gave one of two databases, clean-1's or the second machine's.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - ``5_1_grt.odb``
     - Setup endpoints at the start of repair
     - Hold buffers
     - Elapsed (s)
   * - clean-1
     - default
     - ``02e30a86...``
     - 22
     - 101
     - 152
   * - stage-by-stage build
     - default
     - ``02e30a86...``
     - 22
     - 101
     - 158
   * - second machine
     - default
     - ``da41cd66...``
     - not read
     - 102
     - not known
   * - repeat 1
     - default
     - ``02e30a86...``
     - 22
     - 101
     - 165
   * - repeat 2
     - default, a busy loop on each of the five cores
     - ``02e30a86...``
     - 22
     - 101
     - 389
   * - repeat 3
     - default
     - ``02e30a86...``
     - 22
     - 101
     - 189
   * - repeat 4
     - no FMA or AVX2
     - ``da41cd66...``
     - 23
     - 102
     - 188
   * - repeat 5
     - no FMA or AVX2
     - ``02e30a86...``
     - 22
     - 101
     - 186
   * - repeat 6
     - no FMA or AVX2
     - ``da41cd66...``
     - 23
     - 102
     - 168
   * - repeat 7
     - no randomization
     - ``da41cd66...``
     - 23
     - 102
     - 173
   * - repeat 8
     - no randomization
     - ``02e30a86...``
     - 22
     - 101
     - 183
   * - repeat 9
     - both
     - ``02e30a86...``
     - 22
     - 101
     - 176
   * - repeat 10
     - both
     - ``da41cd66...``
     - 23
     - 102
     - 185

Elapsed times are the flow's own ``Elapsed time`` lines for the stage.
Other runs shared the machine on cores 0 to 9, which explains most of the
spread.

Cause
~~~~~

The stage does not repeat from run to run on this machine either. Neither
setting fixes the outcome: both databases came out with the FMA and AVX2
paths turned off, and with address randomization off as well. Floating-point
results that differ by CPU are therefore not needed to explain the second
machine's database, which is one of the two outcomes that this machine
gives. All three default runs here (and clean-1 and the stage-by-stage
build) gave clean-1's database. That may mean that something in the run's
timing tips the outcome, but five runs do not show it. What makes the
stage choose one outcome or the other was not found.

Up to the start of ``repair_timing``, the logs of the two outcomes differ
only in run times. Pin access, global routing (240,407 um on 13,969 nets),
``repair_design`` (104 buffers in 85 nets) and detailed placement (263.2 um
total displacement) print the same figures. The first line that differs,
and the first row of the repair:

.. code-block:: text

   clean-1's outcome
   [INFO RSZ-0094] Found 22 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -85.529 |   -11750.5 |     -419.8 |     22 | u_beam7/reg_wdata[1]

   second machine's outcome
   [INFO RSZ-0094] Found 23 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -83.283 |   -11750.5 |     -420.2 |     23 | u_beam7/reg_wdata[1]

The timing that the repair starts from already differs by 2.2 ps on the
worst endpoint. The difference therefore comes from the incremental global
route after detailed placement, the parasitics estimated from it, or the
timing update on five threads. We did not trace which one. On ``4_cts.odb``
with placement parasitics, the worst setup and hold slacks and the TNS are
the same to 1e-6 ps with and without the tunable. The repair then ends
with 21 or 20 setup buffers and 101 or 102 hold buffers.

The OpenROAD issue "GRT/RSZ: Instability in the results of repair_timing
command during incremental GRT" reports the same divergence at the start
of ``repair_timing`` after incremental global routing. There it was not
seen again after the timing engine was set to one thread. That setting
was tried here as well, and it does not help (next section).

Timing on one thread
~~~~~~~~~~~~~~~~~~~~

In a second scratch clone of ``02b9cfd``, set up in the same way, two lines
were added at the end of ``flow/psc_top/pre_global_route.tcl``:

.. code-block:: tcl

   sta::set_thread_count 1
   puts "STA thread count: [sta::thread_count]"

The flow sources this hook before pin access, so the timing engine runs on
one thread for the whole stage. ``openroad -threads 5`` (from
``NUM_CORES=5``) sets the count of the router and of the timing engine
together, and ``sta::set_thread_count`` changes only the latter. Every log
shows ``Using 5 thread(s)`` at the start and ``STA thread count: 1`` from
the hook. In the first run, ``repair_timing`` ran at one core's load
while pin access and global routing used five. Nothing
else was changed, and every run started from clean-1's ``4_cts.odb``
(``7d8d6eda...``) on cores 10 to 14.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - ``5_1_grt.odb``
     - Setup endpoints at the start of repair
     - Hold buffers
     - Elapsed (s)
   * - repeat 11
     - one timing thread
     - ``02e30a86...``
     - 22
     - 101
     - 186
   * - repeat 12
     - one timing thread, no FMA or AVX2
     - ``da41cd66...``
     - 23
     - 102
     - 186
   * - repeat 13
     - one timing thread, no randomization
     - ``da41cd66...``
     - 23
     - 102
     - 194
   * - repeat 14
     - one timing thread
     - ``02e30a86...``
     - 22
     - 101
     - 176
   * - repeat 15
     - one timing thread, no FMA or AVX2
     - ``02e30a86...``
     - 22
     - 101
     - 169
   * - repeat 16
     - one timing thread, no randomization
     - ``da41cd66...``
     - 23
     - 102
     - 172

With one timing thread the stage still does not repeat. The six runs gave
the same two databases as before, clean-1's in three and the second
machine's in three, and no third outcome. The first row of each repair is
exactly that of the five-thread runs with the same outcome:

.. code-block:: text

   repeat 11 (clean-1's outcome)
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -85.529 |   -11750.5 |     -419.8 |     22 | u_beam7/reg_wdata[1]

   repeat 16 (second machine's outcome)
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -83.283 |   -11750.5 |     -420.2 |     23 | u_beam7/reg_wdata[1]

The timing engine's threads therefore do not pick the outcome. The 2.2 ps
must already be in the placement, the routes or the parasitics that the
repair starts from, which leaves the incremental global route after
detailed placement, or an earlier step of the stage whose printed figures
agree (pin access, the first global route, ``repair_design`` and the
detailed placement). As before, the two default runs gave clean-1's
database, and the other settings gave either.

The stage took 169 to 194 s with one timing thread, against 152 to 189 s
for the five-thread runs that gave clean-1's database (repeat 2, with its
busy loops, left out). Other runs shared the machine on cores 0 to 9
again, so this difference of perhaps 10 to 20 s cannot be told apart from
their load. Because the setting does not
fix the outcome, it was not taken into the project's hook.

Not checked
~~~~~~~~~~~

- No setting was found that makes the stage repeat (one timing thread
  included), so none can be named, and no run time can be given for one. The tunable's cost could not be told
  apart from the load of the other runs (168 to 188 s against 165 to 189 s
  with the default paths).
- The second machine's CPU flags, checkout path and logs were not available.
  Its hold buffer count and digests are the only figures of that build used
  here.
- The stages after global routing were not run again.
- The router's own threads were left at five. A run of the stage with
  ``NUM_CORES=1`` was not tried, and no database was written before
  ``repair_timing`` to find the step at which the two outcomes part.

Commands
--------

Scratch build, with clean-1's views and the top up to the clock tree:

.. code-block:: sh

   git clone -q /work/main /work/repeat && git -C /work/repeat checkout -q 02b9cfd
   mkdir -p /var/cache/psc_repeat/build && ln -s /var/cache/psc_repeat/build /work/repeat/build
   clean=/path/to/clean-1/build
   top=asap7/psc_top/base
   mkdir -p /work/repeat/build/beam_flow /work/repeat/build/top_flow/{results,logs,reports,objects}/$top
   cp -a $clean/beam_flow/views /work/repeat/build/beam_flow/
   cp -a $clean/top_flow/objects/$top/. /work/repeat/build/top_flow/objects/$top/
   (cd $clean/top_flow/results/$top && cp -a 1_* 2_* 3_* 4_* clock_period.txt mem.json /work/repeat/build/top_flow/results/$top/)
   (cd $clean/top_flow/logs/$top && cp -a 1_* 2_* 3_* 4_* /work/repeat/build/top_flow/logs/$top/)
   (cd $clean/top_flow/reports/$top && cp -a 2_* 3_* 4_* scan_chains.rpt synth_* /work/repeat/build/top_flow/reports/$top/)

One run of the stage (``grt.sh`` in the scratch folder):

.. code-block:: sh

   taskset -c 10-14 make --no-print-directory -C /opt/orfs/flow \
     DESIGN_CONFIG=/work/repeat/flow/psc_top/config.mk \
     WORK_HOME=/work/repeat/build/top_flow NUM_CORES=5 \
     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
     do-5_1_grt
   md5sum /work/repeat/build/top_flow/results/asap7/psc_top/base/5_1_grt.odb
   grep 'Inserted .* hold' /work/repeat/build/top_flow/logs/asap7/psc_top/base/5_1_grt.log

The settings:

.. code-block:: sh

   GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA ./grt.sh nofma
   setarch -R ./grt.sh noaslr
   GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA setarch -R ./grt.sh nofma_noaslr

   # the tunable took effect: FMA (leaf 1 ECX bit 12) and AVX2 (leaf 7 EBX bit 5) cleared
   GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA /lib64/ld-linux-x86-64.so.2 --list-diagnostics \
     | grep -E 'features\[0x0\].active\[0x2\]|features\[0x1\].active\[0x1\]'

Repeats 11 to 16 ran the same script, with the two lines of the hook
above, in the order plain, tunable, ``setarch -R``, twice over.
