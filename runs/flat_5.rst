flat-5: port budgets counted from each interface's own registers
=================================================================

``scripts/flat_timing.sh`` on the same netlists and SPEFs as flat-4
(beam-route-2 and top-route-2's ``eco`` variant), after the change of how
flat timing counts the port budgets.

Cause
-----

Every port budget counts from the clock at the registers behind that port.
The top's SDC takes the register nearest the mean arrival of a clock's
registers. In the top's own run the partitions are hardened blocks, so that
mean is the top's registers. Flat, it took in every partition register, and
``core_clk``'s reference became ``u_beam1/u_precoder...in_phase_carry[5]``,
later than the top's port registers. The ``uc_sync`` input lost that time
and missed by 1.8 ps in flat-4. The lanes counted from elastic buffer
registers, the APB ports from ``u_apb_bridge.pready``, and every port in
shift from one precoder register of ``u_beam7``.

Fix
---

``constraints/psc_top.sdc`` asks ``port_reference`` for each interface's
reference. Without a table of references it returns ``at_mean_arrival`` of
the interface's clock, as before, and the constraints that it writes are
unchanged in ``func``, ``shift`` and the flow's mode. ``flat_timing.tcl``
fills the table: for each interface it finds the registers on its clock
behind its ports, requires all of them in the interface's own block (the top
for ``uc_sync``, ``beam_sym*`` and APB, ``u_beamK`` for lane K, anywhere for
the scan ports), and takes the pin nearest their mean. Each session prints
its references, and a missing or foreign register fails it
(``tests/cases/flat_lane_reference_wrong_partition.tcl``, which looks up lane
3's registers in ``u_beam4``, fails all four sessions).

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - flat-4 setup / hold (ps)
     - flat-5 setup / hold (ps)
   * - slow, func
     - -1.8 / +7.4
     - +14.0 / +7.4
   * - fast, func
     - +134.3 / +5.4
     - +141.0 / +5.4
   * - slow, shift
     - +447.2 / +7.4
     - +447.2 / +7.4
   * - fast, shift
     - +663.0 / +3.5
     - +663.0 / +5.4

.. list-table:: References at the slow corner in ``func`` (late arrival / mean, ps)
   :header-rows: 1

   * - Interface
     - Registers
     - Reference
     - Arrival / mean
   * - core (``uc_sync``, ``beam_sym*``)
     - 257
     - ``u_output_stage.beam_sym[108]``
     - 556.3 / 557.3
   * - APB
     - 79
     - ``u_apb_bridge.hold_wdata[12]``
     - 625.2 / 625.2
   * - lane K
     - 60 each
     - ``u_beamK/u_lane_port.word[5]``
     - 251.3 to 251.9

``uc_sync`` into ``u_slot_timer.strobe`` now reads +15.0 ps, and the worst
path is the register bus into ``u_beam6`` at +14.0 ps, as in flat-4. Clock
insertion and skew and the Gray buses are unchanged. Every port path's hold
slack stayed within 3.2 ps or improved. Setting a reference for each
interface reads the SDC more slowly in ``shift`` and in the flow's mode
(``at_mean_arrival scan_clk`` is called twelve times, 2.1 s to 5.9 s a read
in ``shift``). The ``func`` budgets of ``scan_out*`` still count from
``at_mean_arrival``, since nothing samples them in functional operation.
