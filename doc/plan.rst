Design plan of the precoded superframe combiner
===============================================

The combiner sits between the encoder die and the up-converter of a multibeam
gateway modulator. Each of its eight beams receives one lane of mapped
DVB-S2X symbols on the lane's recovered clock, moves it to the 1.1 GHz core
clock and builds that beam's format-2 superframe. The top stores every beam's
superframe symbols in an SRAM, releases all beams together at the start of a
superframe, and broadcasts the aligned eight-symbol vector back to every beam.
Each beam then computes its output as one row of the 8x8 complex precoding
matrix. One precoded symbol per beam leaves every four core cycles (275 Mbaud).

What can be seen at the ports and registers is in ``interface.rst``. This page
explains how it is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - partition
     - ``psc_beam``
     - 8, one hardened block
     - lane port register, elastic buffer, parser, assembler, scrambler,
       precoder, beam registers
   * - top
     - ``psc_top``
     - 1
     - slot counter, APB bridge, SRAM write packing and deskew reads,
       alignment controller, vector broadcast, output registers

``psc_beam`` is instantiated with no parameter override. What differs between
beams comes from the beam registers or from the static ``beam_index`` input,
which the top ties to the instance number.

Superframe
----------

A superframe has ``SF_BLOCKS`` blocks of 1,476 symbols (415 blocks, 612,540
symbols, at reset). A block is 16 capacity units of 90 symbols followed by a
36-symbol pilot field. For the symbol at position p of the superframe, with
o = p mod 1476:

.. list-table::
   :header-rows: 1

   * - Position
     - Field
     - Symbol
     - Scrambler
   * - p < 270
     - SOSF
     - Walsh-Hadamard chip of order 256, row ``WH_ROWS[7:0]``, column p mod 256
     - reference
   * - 270 <= p < 720
     - SFFI
     - Walsh-Hadamard chip of order 32, row 2 (the format), column (p-270) mod 32
     - payload
   * - o >= 1440
     - pilot
     - Walsh-Hadamard chip of order 32, row ``WH_ROWS[12:8]``, column (o-1440) mod 32
     - reference
   * - otherwise
     - payload
     - next symbol of the frame stream
     - payload

A Walsh-Hadamard chip of row r and column c is the parity of r AND c
(Sylvester order). Chip 0 maps to (A, A) and chip 1 to (-A, -A), with
A = 1448, which is 2048 divided by the square root of 2. The SOSF and pilot
fields are 256 and 32 chips followed by a cyclic extension of 14 and 4, so any
two beams' fields are orthogonal over their 256- and 32-symbol cores. The SFFI
carries the format number as its Walsh-Hadamard row. Pilot fields are aligned
to the superframe, not to the frames, and the last block ends with one.

Frame stream
~~~~~~~~~~~~

The payload positions carry a continuous stream of PLFRAMEs. A frame that
reaches a pilot field or the end of the superframe resumes after the pilot or
after the next SOSF and SFFI, so a frame never changes the superframe's layout
and SOSF comes every ``SF_BLOCKS`` x 1,476 symbols on every beam.

At each frame boundary the assembler takes the next lane frame if its start
word is at the head of the buffer, and otherwise sends a dummy PLFRAME. Frame
lengths in symbols are those of DVB-S2 without pilots:

.. list-table::
   :header-rows: 1

   * - MODCOD
     - Modulation
     - Normal
     - Short
   * - 1 to 11
     - QPSK
     - 32,490
     - 8,190
   * - 12 to 17
     - 8PSK
     - 21,690
     - 5,490
   * - 18 to 23
     - 16APSK
     - 16,290
     - 4,140
   * - 24 to 28
     - 32APSK
     - 13,050
     - 3,330
   * - any, with ``dummy``
     - dummy
     - 3,330
     - 3,330

MODCOD 0 and 29 to 31 without ``dummy`` are invalid, and such a frame is
dropped. Every length is a whole number of capacity units and of lane words.

The assembler's dummy PLFRAME is 3,330 symbols: a 90-symbol PLHEADER, the SOF
(0x18D2E82, 26 bits) and the dummy PLS code (0x719D83C953422DFA, 64 bits), both
sent most significant bit first in pi/2-BPSK, followed by 3,240 symbols of
(A, A). Header symbol i with bit b is (1-2b)(A, A) for even i and
(1-2b)(-A, A) for odd i.

Lane frames are taken a word at a time. If the buffer holds no word when the
assembler needs the next pair of symbols inside a lane frame, it sends a pad
word, two symbols of (0, 0), and takes the lane's words after that. The frame
still ends at its MODCOD's length, and the parser then discards the frame's
remaining words up to the next frame start, so the next frame is sent intact.
A frame with any pad counts once in ``PAD_COUNT``. A lane in reset has no words.

Parser
~~~~~~

The parser sits at the head of the elastic buffer in the core domain. It has
three states.

* Seek: words without ``sof`` are discarded, one a cycle. A ``sof`` word with an
  invalid MODCOD is discarded too. A valid ``sof`` word waits at the head as a
  ready frame. Before the first superframe of a start only a word with ``sof``
  and ``sosf`` counts as a frame start.
* Frame: the assembler takes the frame's words. The parser returns to seek
  when the assembler takes or pads the frame's last word, so extra words
  after a frame that is too long are discarded there.
* A ``sof`` word met inside a frame, that is, a frame start at the wrong
  count, is discarded with the words after it up to the next frame start. The
  assembler pads the frame that it is in.

When the assembler ends a frame that still had words to come, the parser is
put back to seek. Every discarded word counts in ``DROP_COUNT`` while the beam
runs. A disabled or stopped beam discards every word.

Scramblers
~~~~~~~~~~

Two DVB-S2 physical-layer scramblers restart at every superframe. The reference
scrambler runs over the SOSF and pilot symbols with Gold code 0, the same on
every beam, so the beams' reference fields stay orthogonal after scrambling.
The payload scrambler runs over the SFFI and payload symbols, starting from the
beam's own ``SCRAMBLE`` value. Each advances only on the symbols it scrambles.

Each scrambler has the 18-bit m-sequence registers of DVB-S2: x with
x(i+18) = x(i+7) + x(i) and y with y(i+18) = y(i+10) + y(i+7) + y(i+5) + y(i),
modulo 2. At restart, x holds the start value (x(0) in bit 0) and y holds all
ones. With z(i) = x(i) + y(i), the rotation index is R(i) = 2 z(i+131072) + z(i),
and the symbol is multiplied by j to the power R. The terms at i+131072 are
parities of the present x and y registers with fixed masks, which
``scripts/gold_masks.py`` derives. A rotation negates a 12-bit value with
saturation, so -2048 becomes 2047.

Alignment
---------

Each beam's SRAM is a ring of 256 words. Symbol s of a buffered superframe,
counted from its SOSF symbol as 0, goes to word (s/2) mod 256, in bits [31:0]
for even s and [63:32] for odd s. A symbol is 32 bits: I in [11:0], Q in
[23:12] and marker bits in [31:24], of which [24] marks the SOSF symbol. The
rest are 0.

The write of a pair falls in slot cycle 2 of the slot after its second symbol
arrived. The deskew read falls in slot cycle 0 and reads the word that holds
the next symbol, so each word is read twice and every symbol has a read of its
own. The read register takes the symbol that the read was for in the next
cycle.

Once every enabled beam has written its SOSF word, all beams read symbol 0 on
the same slot and one symbol a slot after that. A beam that leads by d symbols
stays d symbols deeper. The limit of 504 symbols keeps the lead below the
256-word ring with room for the pair being packed and the words being read.

Precoder
--------

The precoder of beam k computes

  y = sum over j of h(k, j) x(j)

for the eight symbols x(j) of the vector, with the active coefficients
h(k, j). I and Q of x and h are 12-bit two's complement values. Each complex
product is formed exactly, as 25-bit I and Q, and the eight are summed exactly
in a 28-bit accumulator. The result is rounded and saturated:

  out = saturate16((acc + 1024) >> 11)

where >> is an arithmetic shift and saturate16 clamps to 32,767. A
coefficient of 2047 (almost 1) therefore passes a symbol through almost
unchanged. The output keeps the input's scale with four bits of headroom, so
only one sum needs the clamp: eight products of -2048 by -2048 in Q, which
round to 32,768. The most negative sum rounds to -32,752, so the lower limit
is never reached.

``MULTIPLIERS`` pipelined complex multipliers share the eight products of a
symbol, so they take 4 cycles with two multipliers and 3 with three, inside
the four-cycle slot. The partition uses three, which brings it nearest to its
planned size (see 'Sizes').

Pipeline
--------

Edges are counted from E0, at which the SRAMs sample the deskew read address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - E0
     - SRAM read (address sampled)
   * - E1
     - top read registers, which form the 192-bit vector
   * - E2
     - partition vector register; a pending swap copies the coefficients here
   * - E3 to E9
     - operand select, two multiplier stages, accumulation
   * - E10
     - combine, round and saturate
   * - E11
     - partition output register
   * - E12
     - top output register, driving ``beam_symk``

Twelve of the fourteen allowed cycles are used. The precoder is driven by a
valid bit that travels with the vector, so its latency does not depend on the
slot counter.

The assembler computes its next symbol at each slot start, through a pipeline
of its own, and hands it to the top with a valid bit once a slot.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``lane_rclk``, ``lane_rst_n``, ``lane_word``, ``lane_ready``
     - 
     - 
     - The lane, as at the top.
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Core clock from the top's tree, and the raw core reset.
   * - ``beam_index``
     - in
     - 3
     - Static beam number.
   * - ``slot_start``
     - in
     - 1
     - High in slot cycle 0 of every slot.
   * - ``asm_start``, ``asm_enable``
     - in
     - 1
     - Start command pulse and this beam's bit of the latched enable mask.
   * - ``asm_data``, ``asm_valid``
     - out
     - 32, 1
     - Assembled symbol with markers, once a slot while running.
   * - ``vec_data``, ``vec_mark``, ``vec_valid``
     - in
     - 192, 1, 1
     - Aligned vector: beam j's symbol in [24j+23:24j] (I low), SOSF marker,
       valid.
   * - ``pre_sym``, ``pre_valid``
     - out
     - 32, 1
     - Precoded symbol, I in [15:0], Q in [31:16].
   * - ``reg_sel``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - Register access from the top, one cycle.
   * - ``reg_rdata``, ``reg_error``
     - out
     - 32, 1
     - Response in the next cycle. ``reg_error`` is high in the response
       cycle for an access that the top answers with ``pslverr``: an
       unmapped offset, a write to a read-only register, 0 written to
       ``SF_BLOCKS``, a coefficient or ``SPECTRUM`` write while armed.
   * - ``coef_commit``, ``coef_armed``
     - in, out
     - 1
     - Commit pulse and armed flag. A marked vector taken in the cycle of the
       commit pulse does not swap; the next one does.
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 1, 16, 16
     - Test, as at the top.

Port references
---------------

Every port budget of the top counts from the clock at the registers behind
that port, taken as the register whose arrival is nearest the mean of that
group once the tree is built. ``uc_sync`` and ``beam_sym*`` count from the
top's own core registers, each lane's ports from its partition's lane
registers, the APB ports from the ``pclk`` registers, and in shift every
port from the ``scan_clk`` registers. Before the tree the budgets count from
the ideal clock. The top's own run sees the partitions as hardened blocks, so
its ``core_clk`` mean is that of the top's registers. Flat timing takes each
interface's registers explicitly (``scripts/flat_timing.sh``) and prints the
reference of each.

Partition budgets
-----------------

The partition's port delays follow from the top's. Core-side delays count
from the mean clock arrival at the partition's registers, which the top's
``core_clk`` tree balances against its own registers. A core-side input
leaves a top register in the band's first logic column and crosses up to
200 um of buffered wire, so the top keeps 40% of the cycle for its
clock-to-output, that wire and the skew between the levels.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget
     - Counted from
   * - ``lane_word``, ``lane_ready``
     - func
     - 1490 ps
     - the ``lane_rclk`` pin
   * - vector, slot, start, register and commit inputs
     - func
     - 364 ps (40%)
     - mean ``core_clk`` arrival
   * - ``asm_data``, ``asm_valid``, register responses, ``coef_armed``
     - func
     - 364 ps (40%)
     - mean ``core_clk`` arrival
   * - ``pre_sym``, ``pre_valid``
     - func
     - 455 ps (50%)
     - mean ``core_clk`` arrival
   * - every data port
     - shift
     - 5 ns
     - mean ``scan_clk`` arrival

The lane budget is the specification's 1440 ps plus 50 ps for the top's lane
port buffer and wire. It counts from the partition's clock pin because the
lane and its clock come straight from the die's west edge, and the top has no
register on a lane clock to balance against (see 'Hold repair'). The
partition's own lane tree (about 150 ps at the fast corner) then falls inside
its hold check, so the partition pads its lane inputs itself. Counted from
the mean register arrival instead, every lane bit of the placed top missed
hold by about 72 ps at the partition's pin in func at the slow corner
(top-cts-1).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in the SDC
     - Domain
   * - ``core_clk``
     - 909 ps
     - all core logic at both levels
   * - ``lane_rclk0`` to ``lane_rclk7``
     - 3199.6 ps (312.5 MHz + 100 ppm)
     - lane port register, buffer write side
   * - ``pclk``
     - 10 ns
     - APB side of the bridge
   * - ``scan_clk``
     - 10 ns
     - every flip-flop in shift

In shift mode (``test_mode`` 1) each functional clock is replaced by
``scan_clk`` at a clock multiplexer, one per clock and level at the root of
its tree. Clock gates are ASAP7 ICG cells with their test enable on
``scan_en``. They gate the buffer entries and the coefficient banks, which are
written rarely.

ASAP7 has no scan flip-flop with an asynchronous reset, so every functional
flip-flop that needs a reset has a synchronous one from a reset synchronizer
of its domain. Data registers that are always written before they are read
have none. The
synchronizers are the only flip-flops with an asynchronous reset, and stay off
the scan chains. The buffer's two sides are reset by the AND of the lane and
core resets, synchronized into each side, and the lane side raises its link
only after a flag from the core side, set once that side is out of reset, has
come through a synchronizer. The APB bridge works the same way with the AND
of ``presetn`` and ``core_rst_n``. Its request and acknowledge are toggles,
each through a two-flop synchronizer, with the address and data held stable
while the toggle crosses.

The top and the partitions synchronize the core reset separately and may leave
reset one cycle apart. Nothing depends on that cycle: a beam does nothing
until the slot strobe and the start state reach it, and the precoder follows
the vector's valid bit.

The elastic buffer's pointers are five-bit Gray counts, one bus each way, so
the block has sixteen Gray buses. Each is bounded by a 500 ps maximum delay
from its launching flip-flop to its first synchronizer stage, with at most
150 ps between its bits.

Sizes
-----

The first synthesis sets the sizes. The partition's Yosys count was 11,957
cells with two complex multipliers and 14,494 with three, so ``MULTIPLIERS``
is 3, the value nearest the planned 24,000. The flow's synthesis at the slow
corner, with LVT, RVT and SLVT cells and no adder map, gives 16,055 cells and
2,429 um2 in release 2.0 (release 1.1: 16,000 cells and 2,420 um2, before
``SPECTRUM``). The partition is about a third under its planned size because its
logic is smaller than the estimate: the elastic buffer is 16 words of 57 bits,
and each pipelined 12x12 complex multiplier adds about 2,500 cells (the
difference between the two counts). Nothing is added to reach the plan.

The top synthesizes to 7,944 cells (1,773 flip-flops), about half of the
planned 14,000, for the same reason: it holds only control, the SRAM
interfaces and the 256 output registers.

The die follows from both starting utilizations. Utilization is taken as
the flow takes it: the synthesized instance area, macros included, over the
core area. The top's own area is the die's core less the partition
footprints, with the channels and the lane strip counted in it, and it holds
the top's own cells and its eight SRAMs.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Partition core
     - 186.192 x 22.68 um, 4,223 um2
     - 2,446 um2 of synthesized cells at 58%, 84 rows of 0.27 um, width
       rounded up to 0.432 um
   * - Partition stripe
     - 188.784 x 23.76 um
     - 88 rows, two margin rows at each end and 1.296 um at each side
   * - Stripe pitch
     - 24.96 um
     - the stripe and two 0.54 um keep-outs, rounded up to the 0.192 um
       origin step, which leaves 1.20 um channels
   * - Top's own core
     - 12,974 um2
     - (1,066 um2 of own cells + 5,618 um2 of SRAMs) at 52%, which the
       die's grid rounds to 51.5%
   * - Die
     - 243.324 x 202.770 um, 49,339 um2
     - the partitions' 35,884 um2 and the own core, with the 0.54 um core
       margin, at 1.2 to 1 on the row and site grids
   * - East band
     - 50.22 um
     - die width less the stripe, the 3.24 um lane strip and the margins
   * - SRAM columns
     - 2 x 16.72 um
     - four 16.72 x 42 um macros each, at R0, pins facing west

The stack of eight stripes needs 198.48 um and the die's core is 201.69 um
high, so the starting utilization, not the stack, sets the die. The band
holds the two SRAM columns (33.44 um), the fixed strips beside them
(6.92 um of keep-outs, 2 um pin strips and end caps) and 9.86 um for cells,
shared 45, 25 and 30 percent by the first logic column, the second logic
column and the output strip (7.62, 5.64 and 3.52 um with their strips). Each
SRAM's east edge then moves west onto an M3 track.
The output strip needs only about 150 um2 for the 256 output registers and
their port buffers, but the core grid must fit an M5 strap between the
second SRAM column and the core's edge. At 2.18 um it could not be closed
there (PDN-0179). The rows above, below and between the SRAMs of each
column add about 960 um2, so the 1,066 um2 of synthesized cells start at
about 35% of the room that cells may take in the band and the lane strip.

The partition's east edge carries 380 pins on M4 and M6. At 84 rows it
has 413 slots on every other track of the two layers, so the pins keep a
free track on each side. M2 is left out, because its tracks repeat only once
a row: partition origins would then step by 8.64 um rather than 0.192 um,
and the channels would grow to 2.16 um.

Floorplan
---------

Data flows west to east. Each lane enters its partition's west edge from the
west pins, which are in lane order, with ``lane_ready`` beside its lane. Inside
the stripe the front end takes the western part and the precoder the eastern
part. Every core-side pin of the partition is on its east edge, in the order
vector by beam, assembled symbols, precoded symbol, register port, control
and scan, on M4 and M6.

The band on the east holds, from west to east: a logic column against the
partitions' east edges with all partition-facing logic (vector drivers,
``asm`` receivers, the register port), the first SRAM column (beams 0, 2, 4
and 6), a second logic column, the second SRAM column (beams 1, 3, 5 and 7)
and the output strip with the 256 output registers beside the east pins,
which are in beam order with ``core_clk``, ``core_rst_n`` and ``uc_sync`` at the
centre. The register that samples ``uc_sync`` is placed beside its pin, as the
output registers stand beside theirs, so that the port's budget is not spent
on wire across the band. APB and test pins stand on the north edge above the
band.

Every macro origin, partition or SRAM, stands on a multiple of 0.192 um, where
the top's M4 tracks (0.048 um pitch) and M6 tracks (0.064 um) meet, so that
the macros' pins lie on the top's tracks. On the row grid alone the router
found no access to pins a few nm off track. The stripe pitch (24.96 um) is a
multiple of that step, so every channel is 1.20 um. No signal crosses a
channel, and a placement blockage keeps top cells out of each. The stack
stands against the north end of the core, one keep-out from its edge, and
the rows south of it are blocked for cells. Over the stack the top's M7
straps meet only the partitions' own M6 pins, which end 1.3 um inside each
partition, so the band's grid joins the partitions' through the M6 straps
in those south rows. A 2 um strip
west of every SRAM is kept free of cells for the wires into its pins. The core
grid's straps keep 2 um clear of the SRAMs, but cells may stand there.

The partition's grid has M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top adds M7 straps at a 5.4 um pitch across the die, joining the partitions' M6 pins
and the straps over the SRAMs, whose supply pins are on M4. The static drop is
shared as 1% in the partition and 2% in the top.

The partitions' clock pins take the top's ``core_clk`` tree. SRAM clock pins
are taken off before the tree is built, so that the tree builder does not put
them on the partitions' macro tree.

The ``core_clk`` skew target of 100 ps counts every sink of the clock, flat
through the partitions at the slow corner: the flip-flops of both levels and
the eight SRAM clock pins. Each SRAM needs 50 ps of hold at its inputs, which
took about five hold buffers on each of its 74 input pins when the SRAM was
clocked with its registers (3,375 hold buffers in the top, top-route-2). So
we schedule the clock inside the window:

- the SRAM clock pins sit at the early end. Each SRAM has a clock buffer of
  its own beside its pin, fed from the register tree's first net, and delay
  buffers in front of it bring it up to the start of the window
  (``flow/psc_top/sram_clock.tcl``, ``flow/psc_top/clock_schedule.tcl``);
- the 480 registers that launch into the SRAM inputs (address, write data,
  write enable and chip select) sit at the late end. Each leaf's share of
  them that lies more than half a delay buffer (about 12 ps) early moves
  behind a delay buffer of its own at the leaf;
- the hold that this offset leaves short at the SRAM inputs is repaired in
  the data path there.

The schedule is built on slow-corner latencies with placement parasitics
and spans at most 65 ps, 35 ps less than the window, because the routed
base of top-route-6's first try spread over 22 ps more than this estimate
(99.6 ps against 77.6). The final database of its third try read 64.4 ps
over every sink at 561.0 ps of insertion (flat-11). It is read at both corners,
since an offset made of delay buffers shrinks at the fast corner while one
made by a leaf change need not. Scan shares the tree below the root
multiplexer, so the same offsets hold in shift. The SRAM figures come from
its typical-only view and are estimates. The earlier SRAM clock gives the
read path, which has several hundred ps of slack, no less time than before,
and costs the write side setup, which has hundreds of ps to spare.

The ``uc_sync`` capture register stands beside its port on the east edge.
Its input budget counts from the core port reference, the register nearest
the mean ``core_clk`` arrival in func and the mean ``scan_clk`` arrival in
shift, so the register takes the nearest leaf of the east-edge output
registers that brings its clock within 20 ps of both references at both
corners. The CTS stage stops if none does, and each routed variant reads
the offsets again (``flow/psc_top/eco_check.tcl``).

Each partition input carries a 100 ps transition limit in the partition's
timing view, at which the view's setup values are written, while its hold
values are written with a sharp edge (``flow/common/timing_model.tcl``).
The view gives one setup value per input, and written with a sharp edge it
read setup about 90 ps better than flat timing where the top drove slow
edges into a partition (flat-3). The top's repair now holds its nets into
the partitions to the limit, less its 20% margin.

A view gives one clock-to-output arc for each output and clock, and
``write_timing_model`` takes it from the latest path. Where an output has a
shorter side path, as ``lane_ready`` has through its reset term, the top
then read hold at the fast corner up to 52.5 ps better than flat timing
did. The fast view, which the top reads for hold, therefore takes its
clock-to-output arcs from the earliest path, and the slow and typical views
keep the latest path for setup.

The tree builder alone left the top's registers 95 ps apart and the
partitions' registers up to 134 ps after the earliest of them, flat across
both levels (flat-1). A balance step after the tree
(``flow/psc_top/clock_balance.tcl``) therefore works on slow-corner latencies
with placement parasitics:

- every partition clock pin (``core_clk`` and ``scan_clk``) gets a buffer of
  its own beside it, so that the tree's long nets no longer carry four
  partition pins each;
- a copy's registers are counted at its pin's arrival plus the midpoint of
  the partition's own latency in its slow view (min and max clock tree path);
- one ``core_clk`` target, 15 ps below the latest leaf or copy, is set for
  the top's register-tree leaves and the copies, and every earlier leaf and
  copy gets delay buffers in front of it, one a round, until it is within
  half a buffer of the target;
- each copy's ``scan_clk`` pin is brought up to the top's registers' mean
  ``scan_clk`` arrival in the same way, so that in shift the partitions'
  registers and the top's stand together, as flat timing sees them.

In shift, ``scan_clk`` reaches the ``pclk`` registers through the ``pclk``
multiplexer and a short tree, and the core registers through the core tree,
about 300 ps later at the slow corner. The ``pclk`` root therefore carries
delay buffers until its registers' mean arrival at the fast corner, where
hold binds, is no earlier than the core registers', so that capture paths
between the two groups need no hold buffers by the hundred. The first ECO
round takes buffers out again while the routed ``pclk`` registers come more
than 10 ps after the core registers at the fast corner. In func the two clocks are unrelated and every APB
budget counts from the mean ``pclk`` arrival, so the delay costs nothing
there.

Spectral inversion
------------------

An up-converter whose local oscillator lies above the carrier inverts the
spectrum, so the gateway must be able to send each beam conjugated
(``interface.rst``, 'Spectral inversion'). Release 1.2 added this as a
functional ECO on release 1.1's routed partition. Release 2.0 carries the
same function in the RTL, which is the reason for its RTL change: the
inversion logic no longer lives in patches and in a cone copied behind the
register port, and both levels are synthesized and laid out again with it.

Five registers carry the setting:

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded
     - From
   * - ``u_registers.spectrum_invert``
     - on a ``SPECTRUM`` write that does not err
     - ``reg_wdata[0]``
   * - ``u_precoder.invert_active``
     - on the swap, with the active bank
     - ``spectrum_invert``
   * - ``u_precoder.vector_invert``
     - with the vector register (E2)
     - ``spectrum_invert`` on a swap, else ``invert_active``
   * - ``u_precoder.accumulator_invert``
     - with the first accumulation (E4 after the vector)
     - ``vector_invert``
   * - ``u_precoder.rounded_invert``
     - with the rounding register (E10)
     - ``accumulator_invert``

Up to three symbols are in the precoder at once (the 9 cycles from the
vector register to the output register span three 4-cycle slots), so the
bit travels with its symbol in a register per stage and is never read from
``invert_active`` at the output. The output register takes Q negated after
saturation. The saturated Q lies in -32,752 to 32,767, so its negation
always fits, and bit 16 of ``pre_sym`` (Q's least significant bit) does not
change under negation. The latency stays exactly 12 cycles from the deskew
read, since the reference model fixes that figure and the testbench fails
any other.

The ``SPECTRUM`` write is decoded apart from the settings' write strobe,
which carries the ``SF_BLOCKS`` zero test of ``reg_wdata[8:0]``. In release
1.2's first ECO run synthesis kept that test in front of the new register,
nine gates from the port, and the partition's view at ``reg_wdata[6]``
grew by 67.5 ps (spectrum-2).

Clock entry of the partition
----------------------------

Global placement puts the ``core_clk`` multiplexer of the partition where
its tree wants its root, about 105 um from the ``core_clk`` pin in release
1.1. The pin then drove that wire (about 2.2 kOhm and 20 fF) directly, and
the partition's timing view can only give it as the pin's capacitance. The
top's driver therefore saw a lumped load, and setup into the partition read
up to 9.5 ps better through the view than flat (views-2). From release 2.0
the ``core_clk`` pin drives one cell input within 12 um of the pin centre:
a ``BUFx12f`` 8 um inside the core's east edge, ahead of the multiplexer
(``flow/psc_beam/clock_ports.tcl``). At the edge itself, among the port
buffers of the 380 east pins, such a buffer left 50 overflows in global
routing (beam-route-4, first try). The lane multiplexer stood 25 um from the
``lane_rclk`` pin, and it is placed beside the pin instead of being
buffered, since a buffer would add its delay to the lane tree that every
lane input pads. ``scan_clk`` keeps its direct connection: buffered too, it
fed both multiplexers through a tree of its own and hold repair stopped at
-127.6 ps (beam-route-4, second try). The floorplan check holds both
distances on the placed and on the final database.

The views are written at the clock edges that the top delivers at the
partition's pins (``VIEW_CLOCK_EDGES_*`` in ``flow/psc_beam/config.mk``),
which ``scripts/clock_pin_edges.tcl`` reads from the routed top at each
corner (``make clock-edges``).

The partition's flow extracts the routed partition once more after detailed
routing and repairs slew and capacitance wherever a routed net lies within
10% of a limit (``flow/psc_beam/route_repair.tcl``). beam-route-4 came out
of detailed routing with 41 pins over sign-off's 320 ps slew limit, 40 of
them on one net of 108 loads that the router took longer than global
routing had estimated.

Hold repair
-----------

Release 1.1 had 3,357 hold buffers in every partition (16.8% of its cells,
fill and taps aside) and 1,347 in the top (10.4%). Counted by cause on its final databases
(hold-count-1, ``scripts/hold_causes.tcl``), they were:

.. list-table::
   :header-rows: 1

   * - Level
     - Cause
     - Buffers
     - Fix in release 2.0
   * - partition
     - scan chain hops across clock leaves
     - 1,284
     - chains put in clock order once the tree is built
   * - partition
     - core-side inputs, ``shift``, fast corner
     - 953
     - clock wires estimated at M5's figures during the repair
   * - partition
     - lane inputs, ``func``, fast corner
     - 926
     - none at the cause (below), the HB4 hold cell
   * - top
     - register bus and ``pclk``, ``shift``, fast corner
     - 598
     - the ``pclk`` root's delay trimmed on the routed tree
   * - top
     - scan chain hops across clock leaves
     - 425
     - chains put in clock order once the tree is built

The chains are stitched by location after global placement, before any
clock leaf exists. Once the tree is built, ``scripts/scan_reorder.tcl``
keeps each chain's flops and ports but puts its flops in order of falling
clock arrival: the flops of one leaf together, and the leaves from the
latest to the earliest. No hop is then captured later than it is launched,
so a hop needs no delay beyond its own clock-to-output. Shift timing has
10 ns for every hop, so the longer hops cost nothing that matters.

The partition's core-side inputs count from the register nearest the mean
arrival of their clock, and an input delay with a reference pin gets no
credit for the common clock path. The input is launched at the reference's
early arrival and captured at the late one, so every such input carries 10%
of the tree's insertion under the 5% derate, about 25 ps at the fast corner
in ``shift``. That derate is real: flat timing has it on the partition's
tree too. What the repair overshot (40 ps of slack was left on the median
endpoint) came from placement estimates of the clock wires at the
platform's 51 ohm/um, which put the partition's clocks up to 35 ps later
than the routed tree. The partition's tree and the repair after it now use
M5's figures, as the top's already do.

Every lane input pads the lane tree's insertion to the port register,
about 150 ps at the fast corner in release 1.1. The partition's lane budget
counts from the ``lane_rclk`` pin and not from the mean register arrival
that the top's locked limit names, because the top has no register on a
lane clock. Its sign-off counts the lane budget from the clock at the top's
own registers, and with none on the lane clock that reference is the clock
at the port. Counted from the partition's registers instead, every lane bit
of the placed top missed hold by about 72 ps at the partition's pin in
``func`` at the slow corner (top-cts-1), and the top would pad eight
copies of each lane in its lane strip. The delay is therefore needed and is
padded once, inside the partition. A lane port register may not be clocked
earlier to save it: the port register drives the buffer entries directly,
so its data pins would need the same hold behind it, and the lane clock's
80 ps skew target leaves it at most 68.6 ps.

In ``shift``, ``scan_clk`` reaches the ``pclk`` registers through the
``pclk`` root's delay buffers and a short tree, and the core registers
through the core tree. The buffers are sized on placement parasitics at
the slow corner, and on release 1.1's routed top the ``pclk`` registers
came 50 ps after the core registers at the fast corner, where hold binds.
The first ECO round now takes buffers out of that chain, next to the root,
while the ``pclk`` registers' mean ``scan_clk`` arrival at the fast corner,
read on the routed and extracted top, lies more than 10 ps after the core
registers' (``flow/psc_top/eco.tcl``).

The hold repair after the tree uses the kit's ``HB4xp67`` hold cell
(``flow/common/post_cts.tcl``), which gives about three times the delay of
the ``BUFx2`` that the repair takes otherwise (38 against 12 ps at the fast
corner), in 40% more area. It stays out of every other repair, where a
slow buffer would only cost setup. The flow's hold margins stay at 10 ps in
the partition and 15 ps at the top's tree, on top of the 8 ps uncertainty,
because the partition's sign-off hold was +6.9 ps at its worst in release
1.1, and flat timing reads hold inside a partition 4 to 6 ps worse than the
partition alone.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
   * - 1.0
     - ``7c26e21``
     - first signed-off layout of both levels
   * - 1.1
     - ``77b44c8``
     - every ``core_clk`` sink in the 100 ps window, derated partition views
   * - 1.2
     - ``3d30647``
     - spectral inversion as a functional ECO on release 1.1's partition
   * - 2.0
     - this branch
     - spectral inversion in the RTL, the clock entry at the pins, hold
       repair at its causes, both levels rebuilt

Each release rebuilds from its own commit. Release 1.2's ECO stage, its
patches and its sign-off configurations are in its commit only, and
``runs/`` keeps the records of every release.
