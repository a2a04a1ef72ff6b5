# polydeuces-psc

The eight-beam precoded superframe combiner of a multibeam satellite gateway
modulator, in ASAP7 at 1.1 GHz. Each of eight identical partitions (`psc_beam`)
receives one lane of mapped DVB-S2X symbols on the lane's recovered clock,
builds that beam's format-2 superframe (SOSF, SFFI, Walsh-Hadamard pilots,
dummy PLFRAMEs, two Gold scramblers) and computes its beam as one row of the
8x8 complex precoding matrix. The top (`psc_top`) buffers every beam in its own
256x64 SRAM, releases all beams on one slot at the start of a superframe, and
broadcasts the aligned 192-bit vector back to the partitions. One precoded
symbol per beam leaves every four core cycles (275 Mbaud), 12 cycles after its
deskew read.

![Routed top psc_top: eight partitions, the band with two SRAM columns, M1 to M7](doc/images/psc_top_routed.png)

The picture is the routed GDS of release 1.0's top (top-route-5, `eco`
variant), drawn by `scripts/gds_image.py` (`make images`). The routed
partition (beam-route-3) and placed pictures are in `doc/images/`. All are
generated files.

## Status

Release 1.0. Both levels are signed off under the release bars, and one
`make signoff` from a clean checkout of commit `7c26e21` rebuilt them
(clean-1, `runs/clean_1.rst`):

    SIGNOFF PASS psc_top: 30 passed; ...    (signoff run signoff/psc_top.toml --release)
    SIGNOFF PASS psc_beam: 27 passed; ...   (signoff run signoff/psc_beam.toml --release)
    signoff: 12 passed, 0 failed            (make signoff, 3 h 26 min)

Flat timing across both levels, the scan shift checks, the four-state check,
the layout figures and the hand-off read-back pass in the same run.
`signoff/pending` holds one row of the project's own, which no sign-off
check reads: the partition's views against flat timing (below). With that
row in place, `signoff run signoff/psc_beam.toml --release` on clean-1's
databases gave the same SIGNOFF PASS (27 checks).

The figures below are those of clean-1. It rebuilt the databases of the
first release run (`runs/release_1_0.rst`: top-route-5 `eco` and
beam-route-3, built stage by stage with the design and flow of commit
`a3b07f0`) exactly, and printed the same figures. The design, flow,
constraint, script and sign-off files of the main branch are those of
`7c26e21`; later commits change records and documents, and add and revert
one change to the views (clean-2). The RTL has been frozen since commit
`aa42890`. Figures of the top rest on the partition's timing views, and
every figure that involves the SRAM rests on its typical-only view, so they
are estimates.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per symbol and beam at most | 4.000 | clean-1, sign-off bench |
| Deskew read to east port | 14 cycles at most | 12 on every symbol of every run | clean-1, sign-off bench |
| First SOSF, lanes 400 symbols apart at +-100 ppm | 100,000 cycles at most | 1,693 on RTL and on the final netlist (`doc/acceptance.rst`) | release and clean-1, bench and gate-level runs |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 27 checks | clean-1 (as beam-route-3) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks | clean-1 (as top-route-5 `eco`) |
| Die | at most 50,000 um2, 1.19 to 1.21 | 242.028 x 201.69 um, 48,815 um2, 1.200 | clean-1 |
| Partition setup / hold, func | 0 ps or better | slow +4.4 / +14.8 ps, typical +138.4 / +12.2 ps, fast +208.0 / +7.8 ps | beam-route-3 |
| Partition setup / hold, shift | 0 ps or better | slow +275.2 / +13.2 ps, typical +345.8 / +10.9 ps, fast +383.8 / +6.9 ps | beam-route-3 |
| Top setup / hold, func | 0 ps or better | slow +15.8 / +32.1 ps, typical +105.1 / +19.8 ps, fast +151.4 / +9.9 ps (estimate) | top-route-5 `eco` |
| Top setup / hold, shift | 0 ps or better | slow +685.4 / +20.8 ps, typical +773.5 / +16.8 ps, fast +817.6 / +9.9 ps (estimate) | top-route-5 `eco` |
| Flat setup / hold, func | 0 ps or better | slow +18.0 / +14.8 ps, fast +153.5 / +7.8 ps | flat-9, clean-1 |
| Flat setup / hold, shift | 0 ps or better | slow +421.4 / +14.8 ps, fast +651.1 / +6.0 ps | flat-9, clean-1 |
| `core_clk` insertion / skew, flat, slow | 595 / 100 ps at most | 552.7 ps / 60.9 ps over the 18,797 flip-flops; the SRAM clock pins 43.8 to 109.7 ps earlier, on purpose (170.6 ps over every sink) | flat-9, clean-1 |
| Lane clock insertion / skew, flat, slow | 595 / 80 ps at most | 267.2 to 267.7 ps / 11.4 ps | flat-9, clean-1 |
| Gray buses, flat, slow | 500 ps, 150 ps spread | all 16 pass: 179.0 ps worst, 32.5 ps widest spread (`runs/gray_buses_slow.rpt`) | flat-9, clean-1 |
| Static drop | 1% partition, 2% top | 0.43% partition, 1.56% top (10.9 mV; feed points under an assumed chip M8 grid, estimate) | beam-route-3, top-route-5 `eco` |
| DRC markers beyond a stock block's | none | partition 0, top 0 | clean-1 |
| Partition utilization | 58% at the start | 58.0% synthesized, 73.8% routed | beam-route-3 |
| Top utilization of its own area | 52% at the start | 52.0% synthesized, 58.4% routed (own cells and SRAMs over the core less the partitions) | top-route-5 `eco` |
| Channels between partitions | 12 um at most | 1.20 um, free of top cells | top-route-5 `eco` |
| SLVT share | 32% of cells at most | partition 11.3%, top 7.4% | beam-route-3, top-route-5 `eco` |
| Scan chains | 300 flops at most, one clock domain each | partition: 16 chains of 194 to 199; top: 8 own chains of 84 to 242; all 136 shift-simulated on the routed netlists | beam-route-3, top-route-5 `eco` |
| Line and branch coverage | 90% | partition 100% and 100%, top 99.5% and 99.3% | release, clean-1 |
| Mutants | 26 of 30 and 14 of 20 caught | partition 29 of 30 and 20 of 20, top 29 of 30 by its own bench (30 with the extra bench) and 20 of 20 | release, clean-1 |
| Partition size | 24,000 cells planned | 16,000 synthesized, 19,930 placed | beam-route-3 |
| Top size | 14,000 cells planned | 8,063 synthesized, 12,513 placed (886 hold buffers, against 3,933 in top-route-2) | top-route-5 `eco` |
| Power, func workload | none set | partition 9.44 mW, top 139.3 mW, of which 132.4 mW SRAMs (estimate) | beam-route-3, top-route-5 `eco` |

## Closed and open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), review table
  (`doc/design_review.rst`, DR1 to DR25) and the acceptance run
  (`doc/acceptance.rst`), with its figure on RTL and on the final netlist.
- Full RTL of both levels, a bit-exact reference model, and an eleven-run
  self-checking testbench written from the specification, with an extra
  bench that watches the SRAM slots. Every earlier surviving mutant now has
  a test that catches it, except one that is equivalent.
- Constraints of both levels by clock and interface in `func` and `shift`,
  with a written reason for every exception. Every port budget counts from
  the registers behind its ports, and flat timing prints each reference.
- The outline from both starting utilizations, with the die goals met.
- Both levels routed and signed off under the release bars; flat timing in
  both modes at both corners, the clock targets and the Gray buses met.
- One `make signoff` from a clean checkout rebuilds both levels, signs them
  off and runs every own check (clean-1: 12 of 12 steps, the release
  figures repeated exactly).
- Hand-off views of both levels (`make handoff`) written from the
  signed-off databases and read back (`scripts/handoff_check.sh`), and the
  integration notes (`doc/integration.rst`).
- Own checks, each shown failing on a bad input under `tests/cases/`:
  four-state reset simulation, scan shift simulation, floorplan and scan
  targets, SLVT share, utilization and channels, flat timing (port
  reference, Gray bits, clock insertion and flip-flop skew), and the
  hand-off read-back.

Open, or met only with a qualification:
- **SRAM clock and the skew target.** The `core_clk` skew target is judged
  over the flip-flops, as the plan balances top and partition registers.
  The SRAMs are clocked early on purpose for their input hold, up to
  109.7 ps before the earliest flip-flop; over every sink the spread is
  170.6 ps. If the target is meant to include macro clock pins, it is
  missed.
- **Timing views against flat timing.** Not within "a few ps". The
  release views carry no OCV derate in their setup and hold values (the
  view writer sets the derates aside), and count the partition's clock tree
  from a sharp edge where the top delivers 73.5 ps (slow). Flat minus view
  runs from -17.8 to +33.6 ps (median -4.1 ps) on the forty worst partition
  inputs (`runs/flat_7.rst`); the last two ECO rounds repair with a 20 ps
  margin at the partitions' clock pins instead. Views with the derates,
  check tables over the input edge and the top's clock edges (commit
  `a2e2852`) read -3.3 to +19.4 ps on the same pins (`runs/views_1.rst`);
  on the worst of them the rest is the view's lumped input capacitance,
  which loads the top's drivers more than flat timing does. A clean run on those views (clean-2)
  failed the top's sign-off on hold at `uc_sync` (-11.8 ps, fast, shift;
  its capture flip-flop landed on a 78.7 ps leaf of the rebuilt tree) and
  one slew, so that commit was reverted (`runs/clean_1.rst`). Three
  attempts: the transition limit at the partition inputs (flat-3 on), the
  ECO view margin (top-route-5), the derated views (clean-2).
- **ECO router retry.** `DRT-1231` on a partition pin in the first round
  made the retry take out the wires of all 418 nets of `u_beam5`; the
  rerouted vector broadcast then broke slew, which the second round
  mended. The cause of the stop was not found.
- **Limits.** `cells = 48000` and `cells = 28000` in the locked limits are
  twice the planned 24,000 and 14,000. The locked limits give no shift-mode
  budgets for the functional ports; `psc_top.toml` adds them.
- **Verification.** The SRAM write-slot mutant is caught only by an extra
  bench, which a release does not count. The scrambler restart's reset term
  is equivalent (no test can catch it; reasoned, not proved).
- **Clock slew.** The SDC sets no clock-path slew limit; sign-off's own
  60 ps clock slew check passes (35.7 ps at the top's worst).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It needs the tools of the machine image: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`/opt/orfs/flow`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off.

CI runs in about 15 minutes on this machine (893 s in the last trial from a
clean clone, of commit 9e15f3b: 13 passed, 0 failed; the later commits
change only records and the README).

Other targets: `make bench`, `make mutants`, `make place` (partition,
views and top through placement), `make fourstate`, `make scan-shift`,
`make images`, `make ir-sources` (sign-off's supply feed points from the
top's grid) and `make handoff` (GDS, LEF, Liberty and SPEF per corner,
netlist and the SDC of both modes, for each level, in `build/handoff/`,
then the read-back check). `make signoff` rebuilds both levels from a clean
checkout to GDS, the top through its four ECO rounds, runs `signoff
--release` on each, then the own checks (scan shift, flat timing, layout
figures, four-state simulation) and the hand-off views. It took 3 h 26 min
in clean-1, and it is not part of CI. Builds go to `build/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | `common/` wrappers (synchronizers, reset synchronizers, clock gates, clock multiplexers), `beam/` the partition, `top/` the top, `sim/` the SRAM's behavioural model |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC of both levels and modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks by level |
| `scripts/` | scan, floorplan, image, CI, hand-off and own check scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, plan, review, acceptance run and integration notes |
| `runs/` | run table and records |
| `tests/cases/` | test inputs and deliberate faults written for the checks |
