top-route-10: release 2.0's top, signed off
============================================

The top built from synthesis on beam-route-10's views and GDS, as a step of
clean-5 (``runs/clean_5.rst``), with three changes against top-route-9.

* Each SRAM's east edge stands on an M3 track (``flow/psc_top/macros.tcl``).
  top-route-9 had the first column's edge 7 nm east of a track, so an M2
  wire ending at the next track stood 15 nm from the SRAM's obstruction
  against 18 nm, and detailed routing left that violation after 64
  iterations. With the edge on a track the first usable track is a whole
  pitch away.
* The cell-free pin strip west of each SRAM starts at the row cut on the
  site grid, since the SRAMs no longer stand on it.
* The ``pclk`` root's delay buffers are counted at the fast corner, where
  hold binds, until the ``pclk`` registers come no earlier than the core
  registers (``flow/psc_top/cts_post.tcl``). Counted at the slow corner, the
  chain had left them 53.6 ps late at the fast corner on top-route-9's
  routed base.

The partition's fast view now also gives its clock-to-output arcs from the
earliest path (``flow/common/timing_model.tcl``).

Floorplan and tree
------------------

The partition grew to 188.784 um, so the die is 243.324 x 202.770 um
(49,339 um2, aspect 1.200) against 242.676 x 202.230 um. The tree step::

    cts_post: core registers' mean scan_clk arrival 232.6 ps after pclk's at the fast corner
    cts_post: 17 pclk root buffers, gap now -3.7 ps

and its hold repair inserted 240 buffers, global routing 111 more, without
overflow.

Routing and ECO
---------------

Detailed routing converged at once, in 35.5 minutes::

    6600, 1592, 1036, 44, 12, 10, 10, 0 violations

against 12,610 after the first iteration and one violation left after 64 on
top-route-9. The routed base read setup +0.4 ps, hold +0.2 ps and 19 slew
pins (top-route-9: -52.9 ps, -8.0 ps, 119). The first ECO round read the
routed ``pclk`` registers 37.3 ps late at the fast corner, so the placement
estimate still leaves about 40 ps, and took two delay buffers out::

    eco: pclk root: 2 delay buffers taken out, gap now 6.0 ps

Its reroute left 53 slew pins on the vector bus into ``u_beam2`` and
``u_beam3`` (up to 366.6 ps against the view's 100 ps), which the round's
mend cleared in one pass. The four rounds took 113 minutes:

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup (ps)
     - Hold (ps)
     - Slew pins
   * - base
     - +0.4
     - +0.2
     - 19
   * - eco1
     - +0.4
     - +8.0
     - 0
   * - eco2
     - +11.3
     - +8.1
     - 0
   * - eco3
     - +12.0
     - +8.0
     - 0

(each round's own reading on the extracted variant that it starts from).

Sign-off
--------

``signoff run signoff/psc_top.toml --release -j 6`` on the eco variant::

    SIGNOFF FAIL psc_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    fail cell_area_um2: 1684.7, recorded as 1776 (within 35.5)
    fail wire_length_um: 2.3524e+05, recorded as 2.1388e+05 (within 4.28e+03)

Every check but the record passed. The record held release 1.1's top, so
it was written again with ``--record`` and the release bars run once more
(``runs/clean_5.rst``)::

    SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-10
   * - Setup, func, slow / typical / fast
     - +13.7 / +108.8 / +155.6 ps
   * - Hold, func, slow / typical / fast
     - +40.1 / +23.3 / +12.1 ps
   * - Hold, shift, slow / typical / fast
     - +35.3 / +23.3 / +9.8 ps
   * - Cell area
     - 1,684.7 um2 (release 1.1: 1,776)
   * - Static drop
     - 1.81% (limit 2%)
   * - Power, func workload (SRAMs 132.8 mW)
     - 140.0 mW
   * - DRC, router violations
     - 0, 0

The top's figures rest on the partition's views and the SRAM's typical-only
view, so they are estimates.
