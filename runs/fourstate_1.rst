fourstate-1: the APB side after a core reset alone
==================================================

The first run of ``scripts/fourstate_check.sh`` on the RTL (Icarus, four-state)
passed its case with every reset at its minimum length, 4,314 clean cycles,
and failed its case with ``core_rst_n`` alone at power-up::

    pready   unknown, 31 samples
    pslverr  unknown, 20 samples
    prdata   unknown with pready high, 11 samples

The APB side of the bridge (``busy``, ``pready``, ``pslverr``, ``prdata``) was
reset by ``presetn`` alone, while the specification says the core reset clears
both sides of the bridge. With ``presetn`` never asserted those registers stay
unknown. The bridge now answers every access phase with an error while its
combined reset is held, which defines them from the first ``pclk`` cycles.

After the fix both cases pass (4,325 and 1,366 clean cycles, 141 s), and the
ten testbench runs still pass. The deliberate fault of
``tests/cases/fourstate_bad_reset.patch`` (the ``lane_ready`` register without
its reset) still fails the check.

The same run also showed that ``scan_out`` follows the last flop of each chain
once the chains are stitched, which is often a data register without a reset.
``scan_out`` is a test output with no defined value in functional operation,
and the specification now says so; the check leaves it out.
