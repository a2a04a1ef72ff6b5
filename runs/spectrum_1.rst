spectrum-1: first ECO run on release 1.1's partition
=====================================================

The first run of the spectrum ECO stage (``eco/spectrum/``) on release 1.1's
routed partition, beam-route-3 as clean-3 rebuilt it. It reached a routed,
extracted partition with a clean router, and its sign-off missed setup by
2.7 ps and its view comparison missed the top's margin at one pin. Its
scripts are those of commit ``b9b8c13``; the first session ran with the
version before it, which differs only in how ``new_cells.txt`` skips
filler cells, and the second session filters them again as it reads the
list.

Cones
-----

``eco/spectrum/cones.py`` on release 1.1's and the patched synthesized
netlists (16,000 and 16,101 cells). Synthesis maps the whole partition
afresh: a comparison by structure found about 1,500 registers with another
cone, so the script compares by function, on 8,192 random vectors. Its
first run found ``reg_rdata[12]`` changed, which was a fault of the RTL
patch (``BEAM_ID.revision`` sat at [15:12]); with that fixed:

.. code-block:: text

   release 1.1 registers 3157, patched 3162
   new registers 5
   changed registers 18
   cone cells 244: AND2 13, AND3 16, AND4 3, AND5 1, AO21 33, AO22 2, AO221 6, ...
   cone nets 244

The 93 buffers that ABC put into those cones were left out.

Attempts of the first session
-----------------------------

Each attempt stopped, and its cause changed the stage:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stopped on
     - Fix
   * - 1
     - ``port reg_addr[3] has no single input buffer``: repair had cloned
       its port buffer (``clone2255``)
     - the flow's own ``input*`` buffer is taken where there are several
   * - 2
     - ``no placed neighbour for spectrum_cell_3``: its neighbours were all
       new
     - cells are placed in passes, then moved 20 rounds to the centroid of
       their nets' drivers and loads
   * - 3
     - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
       reg_addr[6]``, in the setup repair (after placement: setup
       -283.8 ps, hold -40.2 ps)
     - no gate cloning in the repair
   * - 4
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
       _00130_``, in ``repair_design``, on a net whose other load
       (``place1826/A``) was kept by dont_touch (after placement:
       -117.1 ps at the new cells)
     - a tap buffer beside the driver of every release 1.1 net that now
       also feeds new cells, so that new loads sit on nets of their own
       (106 taps)

The fifth attempt ran through. After placement the new cells read -142.0 ps
of setup and -31.0 ps of hold with placement parasitics; after the repair
(sizing and Vt swaps for setup) +9.4 ps and +17.4 ps. The worst setup over
the whole partition, -1.0 ps, was a release 1.1 path
(``asm_enable`` to ``u_elastic_buffer.read_select[15]``) read with placement
parasitics, which sign-off reads with its own extraction.

.. code-block:: text

   spectrum: 364 cells added, 107 removed, 0 release 1.1 cells resized
   [ERROR DRT-1231] Pin u_elastic_buffer.g_entry\[0\].data\[54\]$_DFF_P_/SE does not have access point
   spectrum: DRT-1231 on u_elastic_buffer.g_entry\[0\].data\[54\]$_DFF_P_/SE: net net2130 taken out, routing again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The routed session (``routed.tcl``) read the flow's extracted SPEF: the new
cells at -8.8 ps of setup and +18.4 ps of hold, -3.7 ps after the repair,
with 17 cells added or resized and 39 nets routed again (router violations
465, 157, 138, 1, 0). The first session took about 45 minutes with its two
detailed routes, the second about 20.

Sign-off and the view comparison
--------------------------------

``signoff run signoff/psc_beam_spectrum.toml -j 6`` (17 minutes): 27 checks
passed, ``equiv``, ``rtl``, ``frozen``, ``goals``, ``drc`` and ``lvs`` among
them.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 93 s
           fail setup/func/SS: -0.002713 ns (at least 0), reg_addr[6] to u_registers.spectrum_invert$_SDFFE_PN0P_/D
   PASS  frozen       7 of 7 items passed, 73 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: cells_added=368 cells_removed=107 cells_resized=0 cells_moved=0 nets_rerouted=898

Hold was +7.5 ps. ``record`` had no row for the new configuration yet.

``view_compare.py`` first failed 388 pins on capacitance alone, most of
them ports that the ECO never touched (``asm_data[8]`` +0.51 fF,
``vec_data``, ``lane_word``): the router moves neighbouring wires too, and
extraction reads the change. A capacitance growth now counts as the delay
that it adds at the pin against the top's setup margin there (2.07 ps a fF
at an input, the top's port driver). One pin then still failed:

.. code-block:: text

   FAIL slow reg_wdata[6] func setup: worst change +61.05 ps (setup_rising from core_clk fall_constraint at constrained_pin_transition 5) exceeds the top's margin 48.42 ps

The new cone of ``reg_error`` puts the ``SF_BLOCKS`` zero test of
``reg_wdata[8:0]`` behind more gates than release 1.1's did, and the
partition's own budget at the port (364 ps of 909) does not see the top's
margin. The second run (spectrum-2) repairs the new cells to 30 ps of setup
in place of the flow's 15, lets that repair buffer their own nets, and pulls
a gate that drives a register's D pin four times harder towards it, since
the worst routed path of this run ended in a 19 fF wire into
``reg_rdata[16]``.
