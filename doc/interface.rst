Interface of psc_top
====================

``psc_top`` takes eight lanes of mapped DVB-S2X symbols, builds one format-2
superframe per lane, aligns the eight superframes and returns eight precoded
symbol streams at 275 Mbaud. This page gives everything that can be seen at its
ports and registers. The internal structure is in ``plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - (1.1 GHz)
     - east
     - Core clock, the up-converter's sample clock divided by four.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - Core reset, active low.
   * - ``uc_sync``
     - in
     - 1
     - ``core_clk``
     - east
     - Up-converter slot strobe, high for one cycle in four.
   * - ``beam_sym0`` .. ``beam_sym7``
     - out
     - 32
     - ``core_clk``
     - east
     - Precoded symbol of beam k: I in [15:0], Q in [31:16], two's complement.
       Q is negated while the beam's spectrum is inverted (``SPECTRUM``, new in
       release 1.2).
   * - ``lane_rclk0`` .. ``lane_rclk7``
     - in
     - 1
     - (312.5 MHz)
     - west
     - Recovered clock of lane k.
   * - ``lane_rst_n0`` .. ``lane_rst_n7``
     - in
     - 1
     - async
     - west
     - Lane k reset, active low.
   * - ``lane_word0`` .. ``lane_word7``
     - in
     - 64
     - ``lane_rclkk``
     - west
     - Lane word (format below).
   * - ``lane_ready0`` .. ``lane_ready7``
     - out
     - 1
     - ``lane_rclkk``
     - west
     - Flow control to the encoder of lane k.
   * - ``pclk``
     - in
     - 1
     - (100 MHz)
     - north
     - APB clock.
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - north
     - APB3 control.
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - north
     - Byte address; bits [1:0] are ignored.
   * - ``pwdata``, ``prdata``
     - in, out
     - 32
     - ``pclk``
     - north
     - APB data.
   * - ``pready``, ``pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - APB response.
   * - ``scan_clk``
     - in
     - 1
     - (100 MHz)
     - north
     - Shift clock for every flip-flop when ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - north
     - Scan shift enable. 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 136
     - ``scan_clk``
     - north
     - Scan chains: [127:0] are the partitions' (beam k owns [16k+15:16k]),
       [135:128] the top's. In functional operation ``scan_out`` follows the
       last flip-flop of each chain and has no defined value.

The lane, core and APB clocks are asynchronous to each other.

Lane word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [11:0], [23:12]
     - ``i0``, ``q0``
     - First symbol in time, two's complement.
   * - [35:24], [47:36]
     - ``i1``, ``q1``
     - Second symbol.
   * - [48]
     - ``valid``
     - The word carries two symbols. Words with ``valid`` low are ignored.
   * - [49]
     - ``sof``
     - First word of a PLFRAME.
   * - [50]
     - ``sosf``
     - With ``sof``: the encoder asks for a superframe to begin with this frame.
   * - [51]
     - ``dummy``
     - With ``sof``: the frame is the encoder's own dummy PLFRAME.
   * - [56:52]
     - ``modcod``
     - With ``sof``: DVB-S2 MODCOD number.
   * - [57]
     - ``short``
     - With ``sof``: short FECFRAME (16,200 bits) rather than normal.
   * - [63:58]
     - reserved
     - Ignored.

A PLFRAME is a run of valid words that starts with a ``sof`` word. Its length in
symbols comes from ``modcod`` and ``short``, as the table in ``plan.rst`` gives;
every length is even, so a frame is a whole number of words.

Lane flow control
~~~~~~~~~~~~~~~~~

The lane side of the elastic buffer writes every valid word that arrives while
the lane link is up (below). ``lane_ready`` is a register in the lane clock
domain. It falls in the lane cycle in which the buffer's fill, counted on the
lane side, reaches 8 words, and rises again when that fill is below 8. The lane
side counts the fill against a synchronized copy of the read pointer, so its
count is never below the true fill. The word at the head, a frame start
waiting for the assembler, is held by the parser outside the 16 entries and
is not counted in the fill.

Either reset clears ``lane_ready`` at once, asynchronously to ``lane_rclk<k>``,
so the encoder must sample it through a synchronizer. The 7 words of skid
still count from the fall at the pin.

The encoder keeps to two limits. After it sees ``lane_ready`` low it sends at
most 7 more valid words, and after it sees ``lane_ready`` high again it resumes
within 7 lane cycles. It never starts sending while ``lane_ready`` is low, except
for those 7 words. With these limits the buffer neither overflows (8 + 7 = 15
of 16 entries) nor runs dry inside a frame while the encoder has data.

A word written at a lane edge becomes visible to the core side no earlier than
the second and no later than the fourth rising edge of ``core_clk`` after it.

Slot timing
~~~~~~~~~~~

The core works in symbol slots of four or more cycles. A slot counter in the
top starts a slot every four cycles and locks to ``uc_sync``. ``uc_sync`` is
registered at the port. A strobe sampled at rising edge S asks for a slot to
begin in the cycle after edge S+1, that is, with the read edge E0 at S+2.

* A strobe sampled in slot cycle 3 or later ends the slot in that cycle. In a
  steady train this is the in-phase case, and nothing changes.
* A strobe sampled in slot cycle 0, 1 or 2 would shorten the slot, so it is
  out of phase. The slot is never shortened. It is stretched instead, so that
  the next slot begins four cycles later than the strobe asked for, which is
  where the following strobe of a steady train will fall. This adds one to
  three idle cycles (slot cycles 4 to 6). A second such strobe in the same
  slot replaces the first one's stretch.
* With no strobe the counter runs on at four cycles a slot, or to the end of
  its stretch.

Every out-of-phase strobe sets the sticky bit ``STATUS.sync_error``. The slot
counter starts at an arbitrary phase to ``uc_sync`` after reset, so the first
strobe usually sets it, and software clears it once the strobe runs. Stretching
delays only the next deskew read and the assemblers' next symbol. Symbols
already read continue at constant latency.

Latency
~~~~~~~

Each beam's symbols are read from the deskew SRAMs once per slot, all beams on
the same edge E0. The precoded symbol of that read appears on ``beam_symk`` at
edge E0+12 and holds until the next one, so the latency is exactly 12 core
cycles, within the 14 that the up-converter allows. While no superframe is
released, ``beam_symk`` is 0.

A register read can find E0 of the first read after a release: ``RELEASE_CYCLE``
holds the value that ``CYCLE`` had in the cycle that ends at E0. ``CYCLE`` reads 0
in the cycle after the second rising edge of ``core_clk`` at which
``core_rst_n`` is sampled high, and counts up by one every cycle after that.

Registers
---------

Registers are 32 bits wide and word aligned. Every access goes through the APB
bridge into the core clock domain, so each one takes several ``pclk`` cycles
with ``pready`` low. Bits not listed read 0 and are ignored on write.

An access completes with ``pslverr`` high, and has no effect, when

* the address is not mapped,
* it writes a read-only register,
* it reads the broadcast region,
* it writes a coefficient or ``SPECTRUM`` while a swap is armed in a beam it
  reaches,
* it writes 0 to ``SF_BLOCKS``,
* the core is in reset, or the bridge has not yet seen the core out of reset
  (it then completes with ``pslverr`` after at most one wait state).

An erroring read returns 0.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Region
   * - 0x000 to 0x0FF
     - Top registers
   * - 0x100 (k+1) + offset
     - Beam k registers, k = 0 to 7 (0x100 to 0x8FF)
   * - 0xF00 + offset
     - Broadcast: a write reaches every beam's register at that offset
   * - other
     - Not mapped

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x50534301
     - Block identifier.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x000000FF
     - [7:0] ``enable``: beams to run from the next start.
   * - 0x008
     - ``START``
     - WO
     - 
     - Any write issues a start command. Reads return 0 without error.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0x0000FF02
     - [0] ``released``, [1] ``waiting``, [2] ``skew_error`` (W1C),
       [3] ``sync_error`` (W1C), [4] ``armed`` (any beam), [15:8] ``active``
       (the enable mask of the last start), [23:16] ``buffered`` (beam has
       written its SOSF word since the last arm).
   * - 0x010
     - ``COMMIT``
     - WO
     - 
     - Any write arms a coefficient swap in every beam. Reads return ``armed``
       in [0] without error.
   * - 0x014
     - ``CYCLE``
     - RO
     - 0
     - Free-running core cycle count.
   * - 0x018
     - ``RELEASE_CYCLE``
     - RO
     - 0
     - ``CYCLE`` in the cycle of the last release's first read (ends at E0).

Writing ``STATUS`` clears the sticky bits that are 1 in the written data and
never errs. Where a sticky event and its clear fall in the same cycle, the
event wins.

Beam registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``BEAM_ID``
     - RO
     - k, M
     - [2:0] beam index k, [11:8] complex multipliers per row M, [19:16]
       ``revision`` (1 from release 1.2, 0 in release 1.1).
   * - 0x04
     - ``WH_ROWS``
     - RW
     - k, k
     - [7:0] SOSF row of order 256, [12:8] pilot row of order 32.
   * - 0x08
     - ``SCRAMBLE``
     - RW
     - 1
     - [17:0] state of the payload Gold code's x register at the first symbol
       it scrambles in each superframe, the first SFFI symbol (1 is code 0).
       Taken at the start of each superframe.
   * - 0x0C
     - ``SF_BLOCKS``
     - RW
     - 415
     - [8:0] superframe length in blocks of 1,476 symbols (415 is 612,540).
       Must hold the same value in every enabled beam. Every beam copies it
       at a start and when the precoders take a vector that carries an SOSF
       marker (at edge E0+2 of that vector's read, 10 cycles before its
       symbols appear on ``beam_symk``), and each beam's next superframe takes
       the copy. A write therefore applies on every beam from the first
       superframe after the next start, or, where a vector with an SOSF marker
       is taken first, from the superframe after that vector's. The write
       reaches the beam's register before ``pready`` rises.
   * - 0x10
     - ``BEAM_STATUS``
     - RO
     - 0x2
     - [0] ``running``: a superframe is in progress. [1] ``seeking``: enabled
       and waiting for the lane's SOSF word. [2] ``armed``.
   * - 0x14
     - ``PAD_COUNT``
     - RW0
     - 0
     - Frames that were padded. A frame counts at its first pad. Saturates
       at 65,535.
   * - 0x18
     - ``DROP_COUNT``
     - RW0
     - 0
     - Words that the parser discards while running. Words discarded while
       seeking, flushed by a lane reset or sent before the lane link is up
       are not counted. Saturates at 65,535.
   * - 0x1C
     - ``DUMMY_COUNT``
     - RW0
     - 0
     - Dummy frames inserted by the assembler. Saturates at 65,535.
   * - 0x20
     - ``FRAME_COUNT``
     - RW0
     - 0
     - Lane frames started. Saturates at 65,535.
   * - 0x24
     - ``SPECTRUM``
     - RW
     - 0
     - [0] ``invert``: shadow setting, taken on the next coefficient swap.
       [16] ``invert_active`` (RO): the setting in use. New in release 1.2.
   * - 0x40 + 4j
     - ``COEF_SHADOW[j]``
     - RW
     - identity
     - Shadow coefficient for beam j's symbol: [11:0] I, [27:16] Q.
   * - 0x60 + 4j
     - ``COEF_ACTIVE[j]``
     - RO
     - identity
     - Active coefficient, used by the precoder.

RW0 counters are cleared by any write, and a clear wins over an event in the
same cycle. ``WH_ROWS`` takes effect on the next symbol. ``identity`` is 2047 in I for j = k and 0
otherwise, so that an unprogrammed beam passes its own symbol through.

Coefficient swap
~~~~~~~~~~~~~~~~

A write to ``COMMIT`` sets ``armed`` in every beam. Each beam copies its whole
shadow bank into its active bank when its precoder takes the first vector that
carries an SOSF marker after that, and clears ``armed`` in the same cycle. All
beams take that vector together, so the eight rows change on the same symbol,
which is the first symbol of a superframe. The shadow bank keeps its contents.
A second commit after one beam's row has been rewritten therefore leaves the
other seven rows as they were.

While ``armed`` is set a coefficient write to that beam errs and changes
nothing. The check is made in the core cycle in which the write is carried out,
so a write in the swap cycle errs, and a write in any later cycle goes into the
shadow bank. A broadcast coefficient write errs if any beam is armed, and then
changes no beam.

Spectral inversion
~~~~~~~~~~~~~~~~~~

New in release 1.2. An up-converter whose local oscillator lies above the
carrier inverts the spectrum, so each beam can be sent conjugated. While
``SPECTRUM.invert_active`` is set, beam k's output carries

  I = sat(I), Q = -sat(Q)

where sat(I) and sat(Q) are the precoder's rounded and saturated outputs
(``plan.rst``, 'Precoder'). sat(Q) lies in -32,752 to 32,767, so its negation
always fits in 16 bits: 32,767 leaves as -32,767 and -32,752 as 32,752. The
latency and the slot are those of a beam that is not inverted.

``SPECTRUM.invert`` is double-buffered with the coefficients. A write to it
goes to the shadow bit only, and changes nothing at the output. The next
coefficient swap copies it into ``invert_active`` in the same cycle in which
the active coefficient bank is copied, so the first symbol of the superframe
(the symbol computed from the vector that takes the swap) is the first one
sent with the new setting, and every earlier symbol, including the three that
may still be in the precoder, leaves with the old one. A write while the
beam is armed errs and changes nothing, and a broadcast write (0xF24) errs if
any beam is armed, and then changes no beam, as for a coefficient. A
broadcast write otherwise sets ``invert`` in every beam.

The core reset clears both bits. A beam that has never been written
therefore behaves as in release 1.1, except that ``BEAM_ID`` reads revision
1 and offset 0x24 and broadcast offset 0xF24 are mapped.

Start, enable and alignment
---------------------------

A write to ``START`` latches ``CTRL.enable`` into ``STATUS.active`` and restarts
the whole block. Every beam's assembler stops, its buffered lane words are
discarded up to the next SOSF word, the SRAM contents are abandoned and the
outputs return to 0. A deskew read already issued when the start takes effect
is dropped, so nothing but 0 appears on the outputs until symbol 0 of the
next release. Note that a lane's SOSF word that is still waiting at the head
(while the header fields go out) counts as the next SOSF
word, so a start early in a superframe can restart that beam at once. An enabled beam's assembler then waits for a lane word with
``sof`` and ``sosf`` and starts a superframe with it. A disabled beam's lane
words are all discarded, its vector entry is 0 and its output stays 0.
Changing ``CTRL.enable`` has no effect until the next start, so a beam can
only join through a start that realigns all the enabled beams together. A
start with no beam enabled releases nothing, and leaves ``released`` and
``waiting`` at 0 and ``RELEASE_CYCLE`` unchanged. A start keeps ``armed`` and
both coefficient banks, so the swap then takes the first marked vector of the
next release.

The alignment controller holds every read until each enabled beam has written
the SRAM word that holds its SOSF symbol, and then starts reading all of them
on the same slot (``STATUS.released``). A beam that arrived up to 400 symbols
early simply stays that much deeper in its SRAM. If an enabled beam has
written 252 words (504 symbols) from its SOSF on while another enabled beam
has not yet written its SOSF word, the controller sets ``skew_error``, abandons the SRAM
contents and re-arms: every enabled beam is buffered again from its
assembler's next SOSF, one superframe later. The assemblers keep running.

No start is needed after reset: the core reset leaves the block as a start
with ``CTRL.enable`` at its reset value would.

Resets
------

Each clock domain has its own reset, synchronized into it with asynchronous
assertion. A reset of either side of a crossing clears both sides of it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``lane_rst_nk``
     - Lane k's port register, both sides of its elastic buffer and its
       ``lane_ready``. The parser discards, and the assembler pads the frame
       it is in and inserts dummies until a frame start arrives after the
       reset. Nothing else in the core changes.
     - 4 cycles of ``lane_rclkk``
   * - ``core_rst_n``
     - All core logic and registers, both sides of every elastic buffer, and
       both sides of the APB bridge.
     - 4 cycles of ``pclk``
   * - ``presetn``
     - The APB bridge on both sides. An access under way is abandoned. Core
       registers keep their values. A write under way may or may not have
       been carried out; nothing of it is carried out after ``presetn``
       falls.
     - 4 cycles of ``pclk``

No port accepts a transfer while the logic behind it is in reset.

* ``lane_ready`` is low from the assertion of either ``lane_rst_nk`` or
  ``core_rst_n`` until both sides of the buffer are out of reset and have seen
  each other (the lane link is up). Words that arrive before that are dropped.
  Each side leaves reset on the second edge of its clock after the last of
  the two resets rises, and sees the other side through two flip-flops, so
  ``lane_ready`` rises no earlier than the fifth ``lane_rclkk`` edge.
* While the core is in reset, and until the bridge's APB side has seen the core
  side out of reset, every APB access completes with ``pslverr`` after at most
  one wait state. This
  lasts at most 4 ``pclk`` cycles after ``core_rst_n`` or ``presetn`` rises.
* ``uc_sync`` is ignored while the core is in reset. The slot counter starts
  with slot cycle 0 in the first cycle out of reset. The first slot's cycle 0
  is the cycle in which ``CYCLE`` reads 0. A ``uc_sync`` strobe sampled at
  the edge that begins it, or earlier, is ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SRAM write and deskew read
     - Never meet: the read is in slot cycle 0 and the write in slot cycle 2.
   * - Coefficient write and swap
     - As above: the write errs in the swap cycle and goes to the shadow after.
   * - ``SPECTRUM`` write and swap
     - As for a coefficient write (new in release 1.2).
   * - Commit while armed
     - No change; the swap still happens once.
   * - Start and a release in the same cycle
     - The start wins; nothing is released.
   * - Start and a parser discard in the same cycle
     - The word is discarded and counts in ``DROP_COUNT``.
   * - Skew error and a release in the same cycle
     - The release wins: the last beam's word was written in time.
   * - ``lane_ready`` fall and a word in the same cycle
     - The word is written; it counts toward the 7 of the skid.
   * - Reset and any transfer
     - The reset wins in every domain that it clears.
   * - Two APB accesses
     - Carried out one at a time, in order.
