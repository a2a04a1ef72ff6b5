top-place-1: the top through placement on the first partition abstract
=====================================================================

The first run of ``psc_top`` through detailed placement, with the partitions
read from their abstract of the placed partition.

Synthesis gave 7,944 cells (1,773 flip-flops), against 14,000 planned. The
die is set by the partition stack: 8 x 25.11 um stripes with 3.24 um
channels and the margins give 225.72 um, and 1.2 times that gives
270.864 um. Sizing from area alone would give 189.5 um. The band east of the
partitions is therefore 90.29 um wide, and the top's own cells fill only
5.3% of the own area at synthesis and 7.0% placed, against 52%.

Setup at the slow corner in ``func`` came out at -1,896 ps, with a TNS of
-2,590,851 ps. The cause is in the abstract, not in the top::

    timing_type : max_clock_tree_path;
    values("3695.52612");

The abstract was written from a placed database whose clock nets had no tree,
so the partition's clock pins carry 2.0 to 3.7 ns of unbuffered network
delay. With that group removed from a scratch copy the top met setup, worst
+38.2 ps at ``beam_sym6[4]`` (the output register to the east port), and
hold by +23 ps. Timing-driven placement and repair also ran against the
faulty abstract, so its 2,334 buffers are too many.

A trial global route before the clock tree had no overflow after four extra
iterations, at 10.7% usage. The power grid passes ``check_power_grid`` on both
nets.

Decided by this run: the partition abstract is written with ideal clocks at
placement (and from the clock tree stage once the partition has one), and the
52% utilization of the top cannot be met while the band has to hold two SRAM
columns beside partitions of this size; that item stays open.
