beam-place-1: the partition through placement
=============================================

The first full-size run of ``psc_beam`` through detailed placement, with
``MULTIPLIERS`` at 3, at the commit that added the partition flow.

Synthesis at the slow corner gave 16,000 cells and 2,420 um2 (LVT, RVT and
SLVT, no adder map, the flow's delay script). At 58% the core is 4,173 um2, so
the stripe is 176.256 x 25.110 um. After scan swap, taps and repair the
placed cells and taps take 2,676 um2, 64.1% of the core. 1,886 of 16,018
cells (11.8%) are SLVT.

Timing at the slow corner in ``func``, ideal clocks::

    worst slack max -1.18
    worst slack min -0.25
    tns max -1.42

The worst setup path is the register port: ``reg_addr[3]`` arrives 364 ps
into the cycle from the top's bridge and goes through the read decode and
multiplexer to ``u_registers.reg_rdata[7]``, 847.8 ps against 846.6 ps
required. The miss is 1.2 ps, well inside the 45 ps allowed at placement, so
the register port keeps its one-cycle response; if repair after the clock
tree does not close it, the request is registered at the boundary first.
The elastic buffer's crossings keep their 500 ps bound, with 37.1 ps to
spare at the worst one, an entry read by the parser's head register. The flow's own
report, in its merged view of all modes, showed -4,737 ps at the first
placement: a path from a lane-clock buffer entry to a ``scan_out`` port timed
against ``scan_clk``, which no single mode contains. Figures here come from
the ``func`` mode that sign-off reads.

The floorplan and scan check passes every item: 16 chains, 5 in
``lane_rclk`` of 198 or 199 flops and 11 in ``core_clk`` of 194, covering
3,126 of 3,126 scan flops. The scan shift check shifts 417 or 418 bits
through every chain without an error. ``signoff run --early`` on this
database passes lock, placement, constrained, exceptions and sdc.

Not run here: the clock tree, routing and sign-off timing with parasitics.
