# polydeuces-psc

The eight-beam precoded superframe combiner of a multibeam satellite gateway
modulator, in ASAP7 at 1.1 GHz. Each of eight identical partitions (`psc_beam`)
receives one lane of mapped DVB-S2X symbols on the lane's recovered clock,
builds that beam's format-2 superframe and computes its beam as one row of the
8x8 complex precoding matrix. The top (`psc_top`) buffers every beam in its own
256x64 SRAM, releases all beams on one slot at the start of a superframe and
broadcasts the aligned vector back to the partitions. One precoded symbol per
beam leaves every four core cycles (275 Mbaud), 12 cycles after its deskew
read. From release 1.2 each beam can leave with its spectrum inverted
(`SPECTRUM`, `doc/interface.rst`).

<img src="doc/images/psc_top_routed.png" alt="Routed top psc_top: eight partitions, the band with two SRAM columns" width="480">

The routed top of release 1.1 (top-route-6), drawn from its GDS by
`scripts/gds_image.py` (`make images`, a generated file). Release 1.2
adds 354 cells to each partition and swaps 13 to a faster Vt, which the
picture cannot show.

## Status

Release 1.2 is the spectrum ECO on release 1.1 (commit `77b44c8`). Release
1.1's RTL, scripts and databases are left as they are, the patches in
`eco/spectrum/` go to a copy of the sources, and scripted stages change
release 1.1's routed partition. The top's database is release 1.1's,
unchanged, and its GDS is merged again with the ECO partition's.

Release 1.2 is signed off: one `make signoff` from a clean checkout of
`3d30647` (clean-4, `runs/clean_4.rst`) rebuilt release 1.1, applied the
ECO, and gave SIGNOFF PASS under the release bars at every level (release
1.1's `psc_beam` and `psc_top`, and `psc_beam_spectrum` with 29 checks and
`psc_top_spectrum` with 31), with every own check and the hand-off views
passing but the views against flat timing, which stay pending. The ECO
design is spectrum-fix-3 (`runs/spectrum_fix.rst`): the stage of spectrum-3
(`runs/spectrum_3.rst`), followed by the fix session
`eco/spectrum/fix.tcl` on its routed database.

The figures below come from clean-4 at commit `3d30647`, whose netlists,
DEFs and views are the same files, byte for byte, as those of spectrum-fix-3
in the main build, and from the sign-off and own checks of that design. The
view comparison's summed rule is `a2f9f50`'s, run on clean-4's views. Figures
of the top rest on the partition's timing views, and every figure that
involves the SRAM rests on its typical-only view, so they are estimates.
Release 1.1's status at its hand-off is kept in `runs/release_1_1.rst`, and
its targets table there gives release 1.1's figures.

## Targets and results

| Target | Specification | Measured (release 1.2) | Run |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per symbol and beam at most | 4 | clean-4, sign-off bench |
| Deskew read to east port | 14 cycles at most | 12 on every symbol of every run | clean-4, sign-off bench |
| First SOSF, lanes 400 symbols apart at +-100 ppm | 100,000 cycles at most | 1,693; 9,145 in the run with four beams inverted | clean-4, sign-off bench |
| Spectral inversion | Q negated from the swap symbol on, latency unchanged | every check of the `spectrum` run passes | clean-4, sign-off bench |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 checks | clean-4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks; `frozen`: no change on any layer | clean-4 |
| ECO cells | at most 450 added (1.5 times the estimate of 300), none moved | 354 added, 107 removed, 13 resized (Vt only), 0 moved | clean-4, sign-off `frozen` |
| ECO view against release 1.1's | no pin worse than the top's margin | all 449 pins within, with and without the capacitance delay added; `reg_wdata[6]` +40.3 ps, +43.1 ps with it, against 48.4 ps | clean-4 |
| Die | at most 50,000 um2, 1.19 to 1.21 | 242.028 x 201.69 um, 48,815 um2, 1.200 (release 1.1's) | clean-4 |
| Partition setup / hold, func | 0 ps or better | slow +13.0 / +14.3 ps, typical +136.1 / +11.6 ps, fast +200.5 / +7.9 ps | clean-4 |
| Partition setup / hold, shift | 0 ps or better | slow +271.6 / +11.1 ps, typical +343.0 / +10.0 ps, fast +381.4 / +7.2 ps | clean-4 |
| Top setup / hold | 0 ps or better | func: slow +6.1 / +32.1 ps, typical +101.6 / +20.9 ps, fast +146.5 / +8.2 ps; shift: slow +700.7 / +17.8 ps, typical +770.6 / +14.5 ps, fast +807.6 / +8.2 ps (estimate) | clean-4 |
| Flat setup / hold | 0 ps or better | func: slow +9.0 / +14.3 ps, fast +150.3 / +7.9 ps; shift: slow +445.9 / +14.3 ps, fast +673.1 / +2.3 ps | clean-4 |
| `core_clk` insertion / skew over every sink, flat, slow | 595 / 100 ps at most | 561.0 / 64.4 ps; lane clocks 267.7 to 268.2 / 10.5 ps | clean-4 |
| Gray buses, flat, slow | 500 ps, 150 ps spread | all 16 pass: 179.0 ps worst, 32.1 ps widest spread | clean-4 |
| Views against flat timing | at least -5 ps (flat minus view) | -9.3 to +18.6 ps on the forty worst partition inputs: missed, pending (release 1.1: -9.5 to +18.3 ps) | clean-4 |
| Static drop | 1% partition, 2% top | partition 0.43%, top 1.57% (estimate) | clean-4 |
| DRC markers beyond a stock block's | none | partition 0 (36 of 57 windows drawn), top 0 | clean-4 |
| Partition utilization | 58% at the start | 74.4% routed (release 1.1: 73.8%) | clean-4 |
| Top utilization of its own area | 52% at the start | 58.8% routed | clean-4 |
| Channels between partitions | 12 um at most | 1.20 um | clean-4 |
| SLVT share | 32% of cells at most | partition 11.9%, top 7.1% | clean-4 |
| Scan chains | 300 flops at most, one clock domain each | partition: 16 chains of 194 to 199, 3,131 flops shift-simulated; top: 136 chains (its own 8 and the partitions' 128), 1,773 top flops, shift-simulated | clean-4 |
| Line and branch coverage | 90% | partition 100% and 100% | clean-4 |
| Mutants | 26 of 30 and 14 of 20 caught | partition 96.7% of its draw (one survivor, the equivalent scrambler reset term) and 100% of the control draw | clean-4 |
| Partition size | 24,000 cells planned | 16,055 synthesized, 20,177 placed | clean-4 |
| Power, func workload | none set | partition 9.49 mW, top 139.9 mW, of which 132.8 mW SRAMs and partitions (estimate) | clean-4 |

## Closed and open

Closed:
- Release 1.1 (commit `77b44c8`): both levels signed off under the release
  bars from one clean `make signoff` (clean-3, `runs/clean_3.rst`); its
  status at hand-off is in `runs/release_1_1.rst`.
- Release 1.2's specification: `SPECTRUM` and `BEAM_ID.revision` in
  `doc/interface.rst`, the ECO in `doc/plan.rst` ('Release 1.2'), its review
  (EC1 to EC7 in `doc/design_review.rst`) and integration notes.
- The patches (`eco/spectrum/rtl.patch`, `model.patch`, `tb.patch`) and the
  bench on the patched RTL: every release 1.1 run passes with the register
  map changed only where the specification says, and the `spectrum` run
  checks the nine cases of the ECO, each shown failing on a fault.
- The ECO stages (`eco/spectrum/`): the register check (fails on
  `tests/cases/spectrum_renamed_register.sed`), cone copy, dead-gate
  sweep, scan stitching before placement, taps, placement with release
  1.1's cells locked, repair, incremental routing, the routed repair, the
  fix session on the routed database, views, the view comparison, which judges a pin's setup change and
  capacitance delay alone and as their sum (fails on two views that
  `tests/cases/spectrum_worse_view.py` makes), and the LEF check (fails on
  `tests/cases/spectrum_renamed_pin.sed`).
- Release 1.2, signed off by one clean `make signoff` (clean-4,
  `runs/clean_4.rst`): both ECO levels SIGNOFF PASS under the release bars,
  with setup at +13.0 ps in the partition and +6.1 ps at the top, in
  `func` at the slow corner, beside release 1.1's two levels rebuilt and
  signed off again in the same run.
- In clean-4, on the ECO design: the scan shift simulation of all chains at
  both levels; SLVT share, utilization and channels; flat timing in both
  modes at both corners with `core_clk` over every sink and the Gray buses;
  the four-state simulation of the patched RTL; the hand-off views and
  their read-back (`make eco-handoff`).
- `make signoff`'s order, with the partition's ECO beside release 1.1's top
  and release 1.1's own checks beside the ECO's top: 4 h 12 min in
  clean-4.

Open:
- **LEF.** The top keeps release 1.1's LEF. The ECO abstract has the same
  outline and pins, but its obstructions reach 6 nm lower, because the
  ECO's router put two new nets on the M2 track at y = 45 nm, below every
  release 1.1 wire (`runs/spectrum_fix.rst`). The ECO's routing has no
  blockage to hold it inside release 1.1's envelope; the top's DRC on the
  merged GDS judges that strip, and passed.
- **Views against flat timing** (`partition_views:flat_match`): -9.3 to
  +18.6 ps on clean-4's ECO netlists, against at least -5 ps, so
  `make signoff` ends with this one step failed.
  The cause, the wire behind the partition's `core_clk` pin, is release
  1.1's (`runs/views_2.rst`), and its fix is not part of the ECO.
- **Verification of the ECO.** Two other draws of the top's mutants, on the
  patched RTL before its `SPECTRUM` write was decoded apart, caught 25 and
  26 of 30 (the bar is 85%); no survivor lies in the new logic. The bench
  accepts a swap one to three edges after E0, and either outcome for an
  access in the first `pclk` cycle after a core reset, because the
  specification leaves both open.
- **The fix's Vt swaps** change 13 release 1.1 cells (footprint, pins and
  wires kept), which `frozen` counts as resized. The plan's goal bounds only
  added and moved cells.
- **The fix's tap rule** judges the tapped net's other loads before the new
  pin is added, so it cannot see the load that the move adds; the result is
  read only after routing (on spectrum-fix-3, `net103`'s other loads were at
  15.6 ps before, and `reg_rdata[19]` behind them at 15.3 ps after, in the
  flow's timing).
- **Repeatability.** clean-4's partition databases differ from clean-3's in
  1,095 bytes from the global route on; their DEF, netlist, route guides,
  views and sign-off figures are the same (`runs/clean_4.rst`).
- Carried over from release 1.1 (`runs/release_1_1.rst`): `RSZ-0074` in
  the top's fourth ECO round, `eco_check.tcl` without the router's
  violations, the global-route stage that gives one of two databases,
  clean-3's fast-forwards, the locked cell limits at twice the plan, the
  SRAM write-slot mutant caught only by the extra bench, the equivalent
  scrambler reset term, and sign-off's DRC on a drawn part of the windows.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It needs the tools of the machine image: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`/opt/orfs/flow`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off. CI runs the function and sign-off groups on the
sources and on the ECO's patched sources, the partition through placement,
the top through placement, and the own checks. The trial of `e0dd2cf`
from a clean clone passed 15 of 15 steps in 877 s on eight cores; the
later commit changes this README only.

`make signoff` rebuilds release 1.1 from a clean checkout to GDS (both
levels, the top through its four ECO rounds), signs it off under the
release bars with the own checks and hand-off views, applies the spectrum
ECO (`make eco-synth`, `make -C eco/spectrum`), signs off both ECO levels
under the release bars, and runs the own checks, the views against flat
timing and the hand-off views on the ECO design. The partition's ECO runs
on the partition's cores beside release 1.1's top, and the release's own
checks beside the ECO's top. From a clean checkout it took 4 h 12 min
(clean-4), and it ends with one failed step, the views against flat timing,
which is pending. Other targets:
`make bench`, `make mutants`, `make place`, `make fourstate`, `make
scan-shift`, `make images`, `make ir-sources`, `make handoff` and `make
eco-handoff`. Builds go to `build/`.

| Folder | Contents |
| --- | --- |
| `rtl/`, `model/`, `tb/` | release 1.1's RTL, reference model and testbench |
| `eco/spectrum/` | release 1.2: the patches, the ECO stage and its checks |
| `constraints/` | SDC of both levels and modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks by level |
| `scripts/` | scan, floorplan, image, CI, hand-off and own check scripts |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and design descriptions |
| `doc/` | specification, plan, review, acceptance run and integration notes |
| `runs/` | run table and records |
| `tests/cases/` | test inputs and deliberate faults written for the checks |
