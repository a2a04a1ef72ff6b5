spectrum-2: the new cells repaired to 30 ps, and the path that set the view
===========================================================================

The second run of the ECO stage, at commit ``ffb326e``, in a build of its
own with release 1.1's partition as clean-3 rebuilt it. Against spectrum-1
(``runs/spectrum_1.rst``) it repaired the new cells to 30 ps of setup in
place of the flow's 15, let the first session's setup repair buffer the new
cells' own nets, and pulled a gate that drives a register's D pin four times
harder towards it. The routed session keeps sizing and Vt swaps alone: with
buffering it stopped on ``RSZ-0074``, as the top's ECO rounds had.

.. list-table::
   :header-rows: 1

   * - Figure
     - spectrum-1
     - spectrum-2
   * - New cells after placement, setup / hold (placement parasitics)
     - -142.0 / -31.0 ps
     - -138.2 / -31.2 ps
   * - New cells after the first repair
     - +9.4 / +17.4 ps
     - +5.2 / +16.4 ps
   * - New cells routed, before / after the routed repair
     - -8.8 / -3.7 ps
     - +0.6 / +3.3 ps
   * - Cells added (both sessions, ``new_cells.txt``)
     - 368
     - 368
   * - Detailed route, violations by pass (first session)
     - 14, 1, 1, 0
     - 2006, 474, 432, 20, 0
   * - View at ``reg_wdata[6]``, setup check growth against the top's 48.4 ps
     - +61.1 ps
     - +67.5 ps

The repair margin did not reach the path that sets the view. The worst path
from ``reg_wdata[6]`` ends at the new ``spectrum_invert`` register, nine
gates from the port:

.. code-block:: text

   reg_wdata[6] (in)              746.6
   input134/Y (BUFx2)             809.8
   spectrum_tap_17/Y (BUFx4f)     834.7
   spectrum_cell_30/Y (OR4x1)     871.1
   spectrum_cell_29/Y (OR3x1)     902.6
   spectrum_cell_28/Y (OR5x2)     968.0
   spectrum_cell_21/Y (OA211x2)  1024.5
   ...
   u_registers.spectrum_invert$_SDFFE_PN0P_/D   1135.7   slack 12.3 ps (slow, func)

The RTL patch loaded ``spectrum_invert`` on ``setting_write``, which
carries the ``SF_BLOCKS`` zero test of ``reg_wdata[8:0]``. With ``word`` at
``SPECTRUM`` that term is 0, but synthesis kept it in front of the new
register. The partition's own budget at the port (364 ps of 909 ps) sees the
path as met, while the top's view grows by the 67.5 ps that the path lost
against release 1.1's. The RTL patch now decodes the write of ``SPECTRUM``
on its own (``spectrum_write``, the same function), and spectrum-3 is the
stage on that netlist. Every other pin of the comparison stayed within the
top's margin: ``reg_addr[4]`` +12.5 ps against 26.3, ``reg_addr[6]``
+18.8 against 38.3 and ``reg_wdata[0]`` +13.3 against 36.2, at the slow
corner in ``func``.

Not run on spectrum-2: sign-off and the own checks, since its view fails the
comparison.
