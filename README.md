# polydeuces-psc

The eight-beam precoded superframe combiner of a multibeam satellite gateway
modulator, in ASAP7 at 1.1 GHz. Each of eight identical partitions (`psc_beam`)
receives one lane of mapped DVB-S2X symbols on the lane's recovered clock,
builds that beam's format-2 superframe and computes its beam as one row of the
8x8 complex precoding matrix. The top (`psc_top`) buffers every beam in its own
256x64 SRAM, releases all beams on one slot at the start of a superframe and
broadcasts the aligned vector back to the partitions. One precoded symbol per
beam leaves every four core cycles (275 Mbaud), 12 cycles after its deskew
read, with its spectrum inverted where `SPECTRUM` asks for it
(`doc/interface.rst`).

<img src="doc/images/psc_top_routed.png" alt="Routed top psc_top: eight partitions, the band with two SRAM columns" width="480">

The routed top of release 1.1 (top-route-6), drawn from its GDS by
`scripts/gds_image.py` (`make images`, a generated file). Release 2.0's top
has not reached its final database yet, so the picture is not redrawn.

## Status

Release 2.0 is a full revision of the block from RTL: the spectral
inversion of release 1.2 moves into `rtl/`, the partition's `core_clk` and
`lane_rclk` pins each drive one buffer beside the pin, and hold repair is
fixed at its causes (`doc/plan.rst`, 'Clock entry of the partition' and
'Hold repair'). The testbench and model are release 1.2's, held equal to the
locked copies.

**Release 2.0 is not signed off.** Its partition is: beam-route-9 gives
SIGNOFF PASS under the release bars (27 checks, `runs/beam_route_5.rst`).
Its top is not: top-route-9, on beam-route-9's views, routed its base with
one DRC violation left at an SRAM's edge, its ECO rounds were not read, and
no sign-off of release 2.0's top has run. The top figures below come from
top-route-8, the same top flow on an earlier partition (beam-route-8),
through its routed base and first ECO round (`runs/top_route_8.rst`), and
they are not the release's. No clean `make signoff` of release 2.0 has run.

The figures come from the flow of commit `64a2444` and the main build,
unless a row says otherwise. Figures of the top rest on the partition's timing views,
and every figure that involves the SRAM rests on its typical-only view, so
they are estimates. Release 1.2 (`3d30647`, clean-4) is the last signed-off
release, and its README figures are in `runs/clean_4.rst`.

## Targets and results

| Target | Specification | Measured (release 2.0) | Run |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per symbol and beam at most | 4 | sign-off bench, beam-route-9 |
| Deskew read to east port | 14 cycles at most | 12 on every symbol of every run | sign-off bench, beam-route-9 |
| First SOSF, lanes 400 symbols apart at +-100 ppm | 100,000 cycles at most | 1,693; 9,145 in the run with four beams inverted | sign-off bench, beam-route-9 |
| Spectral inversion | Q negated from the swap symbol on, latency unchanged | every check of the `spectrum` run passes | sign-off bench, beam-route-9 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 27 checks | beam-route-9 |
| Top sign-off | SIGNOFF PASS | not run: open | - |
| Die | at most 50,000 um2, 1.19 to 1.21 | 242.676 x 202.230 um, 49,076 um2, 1.200 | top-route-8 and -9 floorplan |
| Partition setup / hold, func | 0 ps or better | slow +12.0 / +28.1 ps, typical +134.9 / +14.4 ps, fast +208.2 / +6.3 ps | beam-route-9 |
| Partition setup / hold, shift | 0 ps or better | slow +306.1 / +11.9 ps, typical +363.4 / +6.9 ps, fast +394.9 / +5.0 ps | beam-route-9 |
| Top setup / hold | 0 ps or better | not read on a final database: open | - |
| Flat setup / hold | 0 ps or better | routed base before ECO: func slow -0.6 / +28.7 ps, shift fast hold -7.8 ps: open | top-route-8 base |
| `core_clk` insertion / skew over every sink, flat, slow | 595 / 100 ps at most | 567.1 / 80.7 ps on the routed base (flip-flops 55.2 ps) | top-route-8 base |
| Lane clocks, flat, slow | 595 / 80 ps at most | 282.3 to 282.6 / 17.0 ps | top-route-8 base |
| Gray buses, flat, slow | 500 ps, 150 ps spread | all 16 pass: 223.4 ps worst, 82.0 ps widest spread | top-route-8 base |
| Views against flat timing | at least -5 ps (flat minus view) | inputs -1.0 to +39.6 ps (setup), +0.6 to +2.2 ps (hold); outputs -28.9 to +5.4 ps (setup), -52.5 to +26.1 ps (hold): open | beam-route-8 with top-route-8 `eco1` |
| Hold buffers | at most 1,650 a partition, 670 in the top | partition 816 (release 1.1: 3,357); top 436 after the first ECO round, not final (1,347) | hold-count-2 |
| Static drop | 1% partition, 2% top | partition 0.49% | beam-route-9 |
| Partition utilization | 58% at the start | 57.9% at the start, 70.9% routed | beam-route-9 |
| Top utilization of its own area | 52% at the start | 51.6% at the start | top-route-9 floorplan |
| Channels between partitions | 12 um at most | 1.20 um | top-route-8 |
| SLVT share | 32% of cells at most | partition 19.4% | beam-route-9 |
| Scan chains | 300 flops at most, one clock domain each | partition: 16 chains of 194 to 199 in clock order, 3,131 flops shift-simulated | beam-route-9 |
| Line and branch coverage | 90% | partition 100% and 100%, top 99.5% and 99.4% | beam-route-9, CI |
| Mutants | 26 of 30 and 14 of 20 caught | partition 29 of 30 (the survivor: the equivalent scrambler reset term) and 20 of 20; top 30 of 30 and 20 of 20 | beam-route-9, CI |
| Partition size | 24,000 cells planned | 16,055 synthesized, 17,718 placed without fill and taps (release 1.1: 19,930) | beam-route-9 |
| Power, func workload | none set | partition 9.52 mW (release 1.1: 9.44 mW); top not read | beam-route-9 |

## Releases

| Release | Commit | What it is |
| --- | --- | --- |
| 1.0 | `7c26e21` | first signed-off layout of both levels (clean-1) |
| 1.1 | `77b44c8` | every `core_clk` sink in the 100 ps window, derated partition views (clean-3) |
| 1.2 | `3d30647` | spectral inversion as a functional ECO on release 1.1's partition (clean-4) |
| 2.0 | this branch | spectral inversion in the RTL, the clock entry at the partition's pins, hold repair at its causes, both levels rebuilt |

Each release rebuilds with `make signoff` from its own commit. Release 1.2's
ECO stage, patches and sign-off configurations live in its commit only.

## Closed and open

Closed:
- The RTL of release 2.0, with `SPECTRUM` and `BEAM_ID.revision`; the locked
  testbench and model in the tree; `lock,design,bench`, coverage and mutants
  pass at both levels on it, with no survivor in the new logic.
- The count of release 1.1's hold buffers by cause, before any change
  (`runs/hold_count_1.rst`), and the fix or written reason for every cause
  over a tenth of a level's buffers (`doc/plan.rst`, 'Hold repair').
- The partition of release 2.0 (beam-route-9): SIGNOFF PASS under the
  release bars, 816 hold buffers against 3,357, its `core_clk` and
  `lane_rclk` pins each driving one buffer within 12 um of the pin (10.3 and
  2.2 um), chains in clock order, the routed repair and the setup swaps on
  the extracted partition, the scan shift simulation through every chain.
- The review of release 2.0 (RV1 to RV5 in `doc/design_review.rst`).
- Release 1.2's ECO stage and spectrum configurations out of the tree; CI
  on one design.

Open:
- **The top of release 2.0 is not signed off** (`signoff/pending`,
  `top_release:signoff`). top-route-9 on the signed-off partition routed
  its base with one metal spacing violation left, 15 nm beyond the east
  edge of the first SRAM column's top SRAM, where top-route-8's first try
  had also stuck; top-route-8 on the partition before routed its base clean
  and passed its first ECO round.
- **Views against flat timing** (`partition_views:flat_match`). The check
  now covers every output pin and hold at the fast corner. On release 2.0's
  nearest pair of databases (beam-route-8 and top-route-8's first ECO
  variant) the inputs are within 5 ps (-1.0 ps at worst, against -9.5 ps in
  release 1.1), but the outputs read down to -28.9 ps (setup, `scan_out`)
  and -52.5 ps (hold, `lane_ready`): each view gives one clock-to-output arc
  a corner, the latest path's, which reads hold optimistic at the fast
  corner, and the long `scan_out` nets are given as a lumped load.
- **Skew over every sink on the routed base**: 80.7 ps on top-route-8,
  within the 100 ps but over the about 70 ps aimed at (`clock_window:routed_base`);
  the partition's own tree spreads over 43 ps against 36 ps in release 1.1.
- **The top's register bus and `pclk` hold buffers** (356 of 436 after the
  first ECO round) stand behind a `pclk` root delay that the round trims
  after the hold repair, so most of them are no longer needed
  (`runs/hold_count_2.rst`).
- **The views' clock edges** were read on top-route-8's routed base; they
  must be read again on the final top.
- **A clean `make signoff` of release 2.0**, the flat timing, clock-tree
  slew, layout figures and hand-off of its final design, and the layout
  picture of its top: not run.
- Carried over from release 1.1 (`runs/release_1_1.rst`): the global-route
  stage that gives one of two databases, the locked cell limits at twice the
  plan, the SRAM write-slot mutant caught only by the extra bench, the
  equivalent scrambler reset term, and sign-off's DRC on a drawn part of the
  windows.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It needs the tools of the machine image: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`/opt/orfs/flow`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off. CI runs `lock,design,bench` with coverage and
mutants at both levels, the partition through its clock tree and its views,
the top through placement, early sign-off of both levels and the own checks
on the placed databases. The trial of `b718862` from a clean clone passed
13 of 13 steps in 871 s on ten cores; the later commits change records,
the README and the pending list only.

`make signoff` builds both levels from a clean checkout to GDS, signs them
off under the release bars and runs the own checks: scan shift through
every chain, flat timing in both modes at both corners, the views against
flat timing, clock-tree slew, layout figures, the hold count by cause, the
four-state simulation and the hand-off views. Other targets: `make bench`,
`make mutants`, `make mutants-beam`, `make place`, `make fourstate`,
`make scan-shift`, `make hold-causes`, `make clock-edges`, `make images`,
`make ir-sources` and `make handoff`. Builds go to `build/`.

| Folder | Contents |
| --- | --- |
| `rtl/`, `model/`, `tb/` | RTL, reference model and testbench |
| `constraints/` | SDC of both levels and modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks by level |
| `scripts/` | scan, floorplan, image, CI, hand-off and own check scripts |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and design descriptions |
| `doc/` | specification, plan, review, acceptance run and integration notes |
| `runs/` | run table and records |
| `tests/cases/` | test inputs and deliberate faults written for the checks |
