Design review
=============

The plan was read against the statement of work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, clock and power plans, and the
design's own hazards. Each fault found is listed with its failing case, the
fix that the plan now carries, and the test or run that covers it. Test names
are runs of the top-level testbench (``tb/``); layout items are runs recorded
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With one SRAM read every eight cycles and two symbols a word, the
       second symbol of each word waits a slot in the read register and
       reaches the east port 16 cycles after its read, against 14.
     - serious
     - Every beam's SRAM is read on every slot, so each word is read twice
       and the read register holds one symbol.
     - Latency checked on every symbol of every run (``latency_cycles``).
   * - DR2
     - With an SRAM column against the partitions, about 335 signals a
       partition must cross the macros on M6 alone, with about 290 tracks in
       a 25 um stripe, and global route overflows.
     - serious
     - A logic column stands against the partitions' east edges and holds all
       partition-facing logic. Both SRAM columns are at R0 with a logic column
       to the west of each.
     - Top placement and global route with no overflow; congestion map and
       picture in ``runs/``.
   * - DR3
     - With 8 words of skid after ``lane_ready`` falls, a 16-entry buffer can
       either overflow or run dry inside a frame.
     - serious
     - Threshold of 8 words counted on the lane side; the encoder sends at
       most 7 words after the fall and restarts within 7 lane cycles.
     - ``skid`` run at +100 and -100 ppm, with overflow and underflow
       assertions.
   * - DR4
     - A lane reset alone moves two Gray bits at once and the core side sees
       stale words. A core reset alone leaves ``lane_ready`` high. A core
       reset in mid-access hangs ``pready``, and ``presetn`` alone makes a
       false request.
     - serious
     - A reset of either side clears both sides of every crossing.
       ``lane_ready`` stays low until both sides are out and have seen each
       other. APB completes with ``pslverr`` while the core is in reset.
       Minimum reset lengths are specified.
     - ``resets`` run: each reset alone and together, mid-traffic, at its
       minimum length, in each cycle of a crossing, and an access in the
       first cycle after each reset.
   * - DR5
     - A lane that stalls or is reset inside a frame empties the buffer, and
       the beam stalls or the next frame lands at the wrong count.
     - serious
     - The assembler completes every frame to its MODCOD's length with pad
       words. The parser drops a frame that starts at the wrong count.
     - ``lane_faults`` run: stall and reset mid-frame, wrong-length frames,
       counters read back.
   * - DR6
     - A beam held up past 512 symbols overwrites an early beam's SOSF word,
       and a disabled beam holds the release for ever.
     - serious
     - Only enabled beams count. A waiting beam at 504 symbols sets a skew
       error, and the controller flushes and re-arms.
     - ``skew`` run: one lane held past the buffer depth, one beam disabled.
   * - DR7
     - A bank exchange puts seven beams back on old coefficients at a second
       commit, and a write on the swap cycle can land in the active bank.
     - serious
     - The swap copies shadow into active and the shadow keeps its contents.
       Shadow writes err while armed, including the swap cycle.
     - ``coefficients`` run: two commits with one row rewritten, a write
       while armed and at the swap.
   * - DR8
     - A ``uc_sync`` one cycle early with two multipliers loads the next
       vector before the last products and corrupts every beam.
     - serious
     - A slot is never shortened. An out-of-phase strobe stretches it and
       sets ``sync_error``.
     - ``uc_sync`` run: strobe early, late and stopped, every symbol checked.
   * - DR9
     - A 262 um die leaves about 44 um for the band, against about 51 needed.
     - minor
     - Die about 270 x 225 um, corrected from the first synthesis.
     - Floorplan check in CI.
   * - DR10
     - About 290 north pins need a routing strip that the stacked partitions
       do not leave.
     - minor
     - Every APB and test pin stands on the north edge above the band.
     - Floorplan check in CI (pin sides), top global route.
   * - DR11
     - Scrambling the reference fields with a per-beam code makes two
       beams' orthogonal pilots correlate, and a terminal can no longer
       separate the beams.
     - serious
     - SOSF and pilots use one reference scrambler common to every beam.
       The per-beam code scrambles the SFFI and payload only.
     - ``orthogonality`` check in the ``workload`` run (SOSF cores of two
       beams correlated at identity coefficients).
   * - DR12
     - A frame that reaches the end of the superframe either delays the next
       SOSF or is cut, and the plan did not say which.
     - serious
     - SOSF comes every ``SF_BLOCKS`` x 1,476 symbols without exception. The
       frame stream pauses for pilots and headers and resumes after them.
     - Every run with short superframes checks SOSF positions and frames
       that straddle the boundary.
   * - DR13
     - After a short stall the padded frame ends at its length with words
       still to come. Taking them as payload shifts every later frame, and
       waiting for a frame start blocks the lane for ever.
     - serious
     - When a padded frame ends, the parser discards its remaining words up
       to the next frame start, and dummies go out until that start is
       ready.
     - ``lane_faults`` run.
   * - DR14
     - A beam enabled after the release starts its superframe thousands of
       symbols behind the others and can never be aligned.
     - serious
     - The enable mask is latched by a start command, which flushes and
       realigns every enabled beam.
     - ``skew`` run (a beam enabled late joins through a start).
   * - DR15
     - A slot stretched while a symbol is in the multipliers holds the
       accumulators and delays the symbol past 14 cycles.
     - serious
     - The stretch delays only the next deskew read and the assemblers' next
       symbol. The precoder follows the vector's valid bit at constant
       latency.
     - ``uc_sync`` run (latency over every symbol around stretches).
   * - DR16
     - Partition pins on M2 as well as M4 and M6 would need partition
       origins on an 8.64 um step, since M2's tracks repeat only once a row,
       and the channels would grow from 1.20 to 2.16 um.
     - serious
     - The 380 east-edge pins stay on M4 and M6, on every other track (413
       slots on the 22.68 um core edge).
     - Partition floorplan check (``pins/layers``, ``pins/order``) in CI and
       beam-route-3; top global route with no overflow (top-route-3).
   * - DR17
     - A 23.8 um stripe with 1.08 um channels is off the row and 0.192 um
       grids: 129 steps of 0.192 um give a 1.008 um channel, inside the two
       0.54 um keep-outs.
     - serious
     - Stripes of 88 rows (23.76 um) at a 24.96 um pitch, with 1.20 um
       channels that a placement blockage keeps free of top cells.
     - Top floorplan check (``channels``, ``channel_cells``) on top-place-4.
   * - DR18
     - A die bound of 49,000 um2 would leave 0.7% over the outline on the
       grid (about 48,660 um2), so one point of partition utilization or a
       synthesis change would break it.
     - serious
     - Bound of 50,000 um2 and 1.19 to 1.21 on the aspect ratio.
     - Sign-off goals of psc_top; top floorplan check (``die``).
   * - DR19
     - The band's fixed strips were read as 8 um, taking the core grid's
       2 um clearance around each SRAM as a cell keep-out, and the split of
       the room gave the output strip 30% for about 75 um2 of registers,
       which left the logic columns at over 80% density.
     - serious
     - The 2 um clearance holds only the grid's straps, and the rows above,
       below and between the SRAMs count as room. The output strip keeps
       30% of the room, because the core grid needs an M5 strap between the
       second SRAM column and the core's edge (PDN-0179 at 2.18 um).
     - Top placement density and picture (top-place-4); top floorplan check
       (``utilization``).
   * - DR20
     - The 192-bit broadcast and about 47 register and control nets run the
       full stack height, with up to 256 partition scan nets to the north
       edge. The first logic column (about 9 um) has about 190 M5 and 140
       M7 tracks.
     - serious
     - Wires into the partitions' east pins may use M5 and M7 over the first
       SRAM column, whose obstructions end at M4, and the scan nets may pass
       over the partitions on M7.
     - Top global route with no overflow and its congestion map
       (top-route-3).
   * - DR21
     - The 380 east pins on every other track were counted without the
       partition's M6 straps.
     - moderate
     - The straps end at the core edge, 1.296 um inside the die, and the pins
       stand in the last 0.5 um, so no slot is lost.
     - Partition detailed route with no violation (beam-route-3).
   * - DR22
     - The broadcast's far copies are 190 um from a read register at one end
       of the stack. With a buffer every 95 um the edge at the pin is
       107 ps, over the view's 80 ps limit, and the 364 ps budget keeps only
       about 25 ps of margin with RVT buffers every 67 um.
     - moderate
     - The partition view's 100 ps input limit makes the repair buffer every
       net into a partition. Setup at the partition inputs is timed against
       views written at that transition.
     - Top sign-off at the slow corner (top-route-5, no slew pin over) and
       flat timing (flat-6; flat-9 passes, +18.0 ps at the slow corner).
   * - DR23
     - The top's utilization was not defined as the flow defines it.
     - moderate
     - Own cells and SRAMs over the core less the partition footprints, in
       ``die.tcl``, the floorplan check, the layout figures and the plan.
     - Top floorplan check (``start_utilization``) and layout figures.
   * - DR24
     - The SRAM has 74 inputs (64 data, 8 address, write and chip enable),
       not 140, and its 218 ps read and 50 ps hold come from a typical-only
       view.
     - minor
     - Counts corrected, and the SRAM's figures are marked as estimates.
     - ``flow/psc_top/sram_clock.tcl`` report at every corner (top-route-3),
       ``flow/psc_top/clock_schedule.tcl`` from top-route-6.
   * - DR25
     - The plan did not say from which registers the top's port budgets
       count.
     - minor
     - Each interface counts from the registers behind its ports ('Port
       references' in the plan), and flat timing prints each reference.
     - Sign-off port budget check; flat timing (flat-5, flat-6, flat-9).
   * - DR26
     - The derated views lengthen the partitions' insertion, and the
       rebuilt tree put the ``uc_sync`` capture register 68.3 ps after the
       core port reference on a leaf of 78.7 ps at the fast corner. Hold
       missed by 11.8 ps in shift at the fast corner (clean-2). The plan
       assumed that every offset shrinks at the fast corner.
     - serious
     - The register takes the nearest east-edge output register leaf that
       brings it within 20 ps of both modes' references at both corners,
       read after the tree and on every routed variant; the schedule is read
       at both corners.
     - ``clock_schedule.tcl`` at the tree and ``eco_check.tcl`` on every
       routed variant (top-route-6: -3.6 / -3.8 ps to the core reference,
       -7.5 / -6.6 ps to the scan reference, slow / fast, on the final
       variant); the top's sign-off and flat timing, hold at the fast
       corner in both modes (flat-11: +7.8 ps in ``func``, +3.5 ps in
       ``shift``).
   * - DR27
     - Nothing repaired the nets into the partitions against the views'
       100 ps limit, and clean-2 failed ``electrical`` on
       ``u_beam3/vec_data[86]`` (117.7 ps) from its second ECO round on.
     - serious
     - Every partition input within 10% of the limit is buffered beside
       its pin, each round mends its own routed slew, and a round that
       leaves a pin over stops.
     - ``eco_check.tcl`` after every round and the top's sign-off
       ``electrical`` (top-route-6, third try: 0 pins over after each
       round, 80.4 ps at the worst pin at sign-off).
   * - DR28
     - Clean-2 failed ``record`` on its changed hold figure.
     - minor
     - ``runs/signoff.csv`` is recorded again from the release 1.1
       databases before the clean run.
     - The top's and partition's ``record`` in the release 1.1 sign-off
       (top-route-6 recorded the top's rows; clean-3's ``record`` passed
       19 of 19 items at the top and 18 of 18 at the partition).
   * - DR29
     - The third ECO round moves far clock sinks to the nearest leaf. With
       late launch leaves such a move can take an SRAM input's offset away,
       and the window was judged only after the rounds.
     - minor
     - A sink moves only between leaves of the register tree, never onto
       or off the launch registers' or the SRAMs' buffers, and the window
       is read again on the final database.
     - Flat timing's skew over every sink on the final netlists (flat-11:
       64.4 ps after the third round's 16 sink moves).
   * - DR30
     - A view may be 5 ps optimistic, but nothing in the top's sign-off
       covered that; flat-7 read +12.5 ps through the view and -3.2 ps
       flat.
     - minor
     - The top's repair keeps a margin at the partitions' clock pins of at
       least the views' optimism, 18 ps with the register write bus's
       spread between builds.
     - Flat timing of the release 1.1 build and the forty worst partition
       inputs through the view and flat (flat-11: flat setup +16.5 ps, the
       views -9.5 to +18.3 ps against flat, so the 5 ps is missed and
       stays pending). The 18 ps margin covers the 9.5 ps. Views-2 traced
       the optimism to the wire behind the partition's ``core_clk`` pin.

The readings of the revised floorplan found sound: the partition core of
184.032 x 22.68 um, the 24.96 um pitch (130 steps of 0.192 um), the die of
242.028 x 201.69 um (48,815 um2, exactly 1.2 to 1), about 358 north-edge
pins against 532 slots on every other M5 track, and the partition outputs'
return to the east strip, about 60 ps of their 455 ps.

The first readings also found sound: the SRAM depth (400 symbols of skew use about
202 of 256 words), the lane and core clock figures of the SDC, the 318 ps east
port budget, the broadcast in one cycle, word alignment of every frame and
superframe field, and the split of the IR drop into 1% in the partition and 2%
in the top.

Release 1.2 review
------------------

The release 1.2 section of the plan (spectral inversion as a functional ECO)
was read in the same way. The reading recomputed the symbols in flight in the
precoder (the 9 cycles from the vector register to the output register span
three 4-cycle slots), the saturated Q range (-32,752 to 32,767, so its
negation fits in 16 bits) and the 12-cycle latency, and all three held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC1
     - Repair before stitching: a new flop between chain neighbours on
       different leaves gives scan paths that first exist after the repair,
       and at FF in ``shift`` a 10 to 20 ps leaf offset fails their hold
       with no step left to fix it.
     - serious
     - The stage stitches the new flops before placement and repair,
       repairs both modes at both corners, and repairs the new nets again
       once routed (``eco/spectrum/routed.tcl``).
     - The partition ECO's sign-off (hold in ``shift`` at FF) and the scan
       shift simulation through the five changed chains.
   * - EC2
     - The new decode starts at the ``reg_addr`` and ``reg_wdata`` pins.
       Gates on those nets change the view's capacitance and arcs, while the
       top, closed on release 1.1's view with a few ps of margin there, is
       not edited, and a worse arc fails all eight instances.
     - serious
     - New logic attaches behind each input's first cell, port nets are
       kept by ``dont_touch``, and the stage compares the ECO view with
       release 1.1's pin by pin against the top's slack at each pin.
     - ``eco/spectrum/view_compare.py`` in the stage, seen failing on
       two views that ``tests/cases/spectrum_worse_view.py`` makes (one of
       them worse by setup and capacitance together, each within the
       margin alone); the top's ECO sign-off and flat timing on the ECO
       netlists (clean-4).
   * - EC3
     - Only some own checks ran on the ECO: chain length and domain, SLVT
       share and utilization were not measured on the delivered database.
     - serious
     - Every own check of the sign-off runs on the ECO design.
     - The ECO steps of ``make signoff`` (``scripts/signoff.sh``), all
       run in clean-4 (``runs/clean_4.rst``).
   * - EC4
     - "After reset the block behaves exactly as release 1.1" is false:
       ``BEAM_ID`` reads revision 1, and 0x24 and 0xF24 no longer err.
     - minor
     - The plan and ``interface.rst`` name both differences, and the
       testbench patch updates its register map for them alone.
     - The patched testbench's ``registers`` run.
   * - EC5
     - With ``equiv`` alone, a mapping fault in the copied negation would
       sit in both netlists and pass.
     - minor
     - No change: ``rtl`` also compares the ECO netlist with the patched
       RTL.
     - ``rtl`` in the partition ECO's sign-off.
   * - EC6
     - The routed database has filler on every free site: locked, it leaves
       no site for a new cell, and removed and refilled, it fails a
       ``[frozen]`` placement table that lists only new flops and removed
       gates.
     - minor
     - Fill is removed before the ECO placement and written again after.
       Sign-off's placement comparison leaves filler cells out by itself,
       so no exception is listed for them.
     - ``frozen`` in the partition ECO's sign-off.
   * - EC7
     - A travelling bit added as a field of a packed stage register shifts
       later indices, so those registers look renamed, and ``[frozen]``
       sees them removed and added.
     - minor
     - Each copy of the bit is a register of its own, and
       ``eco/spectrum/cones.py`` stops if a release 1.1 register name is
       missing from the new netlist.
     - The register-name check, seen failing on
       ``tests/cases/spectrum_renamed_register.sed``.

The testbench patch, the ECO stage and the fault cases that EC1 to EC7 name
are in release 1.2's commit (``3d30647``). Release 2.0 carries the function
in the RTL and no longer has the ECO stage.

Release 2.0 review
------------------

The release 2.0 sections of the plan ('Spectral inversion', 'Clock entry of
the partition', 'Hold repair') were read against the requirements, the run
records, the RTL, the constraints and the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV1
     - The only top closed on a buffered ``core_clk`` entry (top-route-7)
       read 92.2 ps of skew over every sink, 73.3 ps of clock slew at the
       typical corner on one SRAM launch register, and -1.8 ps of setup at
       ``u_beam7/reg_wdata[5]``: its balance step had hung the SRAM launch
       groups behind 40 delay buffers (4 in top-route-6). With 7.8 ps left
       in the window, a hold fix by schedule had about 5 ps at the fast
       corner.
     - serious
     - The launch groups' delay buffers are ``BUFx12f``, at most two a
       group. Every clock-tree pin is read at every corner
       (``scripts/clock_slew_check.sh``), skew over every sink is read at
       both corners in flat timing, and no hold fix moves a clock sink.
     - top-route-8: flat timing's skew over every sink at both corners on
       the routed base and the final database, ``scripts/clock_slew_check.sh``
       on the final databases, and the top's sign-off.
   * - RV2
     - Clocking the lane port registers close to the pin leaves the buffer
       entries about 200 ps later, 170 ps of lane skew against 80 ps, and
       the port register drives the entries directly, so 57 bits still need
       about 150 ps of hold behind it. At most 68.6 ps of offset fits.
     - serious
     - The port registers stay on the lane tree with the entries. The lane
       inputs are padded once, inside the partition, with the HB4 hold
       cell, and the plan says why the lane budget counts from the pin.
     - hold-count-2 (the count by cause on release 2.0's final databases)
       and flat timing's lane insertion and skew.
   * - RV3
     - Both root multiplexers take ``scan_clk`` from the partition's own
       pin, so in shift the two groups differ by their trees only; a delay
       on the lane leg would make lane-side hold need, not remove it. About
       2,600 of the partition's buffers had no named cause.
     - serious
     - The count by cause came first (hold-count-1). The two groups' mean
       arrivals in shift were 251.5 and 250.5 ps at the fast corner, so no
       leg gets a delay. Every cause over a tenth of a level's buffers has
       a fix or a written reason in the plan ('Hold repair').
     - hold-count-1 on release 1.1's final databases, before any change,
       and hold-count-2 on release 2.0's.
   * - RV4
     - The model fixes the deskew-read-to-port latency at exactly 12
       cycles and the testbench fails any other figure, so an extra stage
       within the 14-cycle target would fail every run.
     - minor
     - Release 2.0 keeps 12 cycles, and timing closes without a new stage.
     - Every bench run on the release 2.0 RTL (``latency_cycles`` 12) and
       sign-off's gate-level runs of both levels.
   * - RV5
     - A 10 um rule for the clock entry fails beam-route-4, the one layout
       that met the view figure: its buffer's input pin lies about 12 um
       from the port, and a buffer at the core edge stopped global route
       with 50 overflows.
     - minor
     - The rule is pin centre to the cell's input pin within 12 um.
     - The partition's floorplan check (``clock_entry/core_clk`` and
       ``clock_entry/lane_rclk``) on the placed database in CI and on the
       final database in ``make signoff``.
