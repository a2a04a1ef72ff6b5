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

The readings also found sound: the SRAM depth (400 symbols of skew use about
202 of 256 words), the lane and core clock figures of the SDC, the 318 ps east
port budget, the broadcast in one cycle, word alignment of every frame and
superframe field, and the split of the IR drop into 1% in the partition and 2%
in the top.
