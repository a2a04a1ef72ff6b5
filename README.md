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

The picture is the routed GDS of top-route-3 after its first ECO round
(`eco1`, not signed off), drawn by `scripts/gds_image.py`. The routed
partition (beam-route-3) and the placed pictures of beam-route-3 and
top-route-3 are in `doc/images/`. All are generated files.

## Status

Release 1.0 is not reached. The partition is signed off on its new outline
and passes `signoff run --release` (beam-route-3). The top is routed on the
outline that meets the die goals
(242.028 x 201.69 um, 48,815 um2, 1.200 to 1) but not signed off: in
top-route-3 its VDD grid came out in two pieces, and one ECO round left
setup and slew misses. The cause of the grid fault is found and the fix is
in the flow (commits `31c632a` and `bfe2fc3`). On it, top-route-4 reached
global route with no overflow and a grid that `check_power_grid` finds
whole on both supplies, and the final floorplan passes the early sign-off
placement check; the top has not reached GDS on it.

Figures come from the runs named. beam-route-3 ran with the design and flow
of commit `cdfdc6d` (its views were written again at `3ae045a`, which only
took the limit off the tied-off `beam_index`), top-route-3 and flat-6 with
those of `7311c7d`. This README is of the commit that carries it. The RTL has
been frozen since commit `aa42890`. Figures of the top rest on the
partition's timing views, and every figure that involves the SRAM rests on
its typical-only view, so they are estimates.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per symbol and beam at most | 4.000 | sign-off bench |
| Deskew read to east port | 14 cycles at most | 12 on every symbol of every run | sign-off bench |
| First SOSF, lanes 400 symbols apart at +-100 ppm | 100,000 cycles at most | 1,693 on RTL and at gate level (`doc/acceptance.rst`) | sign-off bench and gate-level runs of top-route-3 `eco1` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, func and shift at three corners | beam-route-3 |
| Top sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL on grid, macros, ir, slack, electrical and record, 24 checks passed | top-route-3 (`eco1` variant) |
| Die | at most 50,000 um2, 1.19 to 1.21 | 242.028 x 201.69 um, 48,815 um2, 1.200 | top-route-3 |
| Partition setup / hold, func | 0 ps or better | slow +4.4 / +14.8 ps, typical +138.4 / +12.2 ps, fast +208.0 / +7.8 ps | beam-route-3 |
| Partition setup / hold, shift | 0 ps or better | slow +275.2 / +13.2 ps, typical +345.8 / +10.9 ps, fast +383.8 / +6.9 ps | beam-route-3 |
| Top setup / hold, func | 0 ps or better | slow -73.2 / +23.5 ps, typical +107.4 / +17.5 ps, fast +152.9 / +8.6 ps, after one ECO round (estimate) | top-route-3 |
| Top setup / hold, shift | 0 ps or better | slow +700.4 / +23.5 ps, typical +779.2 / +13.9 ps, fast +820.2 / +7.8 ps (estimate) | top-route-3 |
| Flat setup / hold, func | 0 ps or better | slow -49.8 / +14.8 ps (184 endpoints miss setup, pending), fast +160.0 / +7.8 ps | flat-6 |
| Flat setup / hold, shift | 0 ps or better | slow +428.4 / +14.8 ps, fast +649.6 / +1.6 ps | flat-6 |
| `core_clk` insertion / skew, flat, slow | 595 / 100 ps at most | 571.8 ps / 157.4 ps (skew missed: an early-clocked SRAM is the earliest sink, pending) | flat-6 |
| Lane clock insertion / skew, flat, slow | 595 / 80 ps at most | 267.2 to 267.7 ps / 11.4 ps | flat-6 |
| Gray buses, flat, slow | 500 ps, 150 ps spread | all 16 pass: 179.0 ps worst, 32.5 ps widest spread (`runs/gray_buses_slow.rpt`) | flat-6 |
| Static drop | 1% partition, 2% top | 0.43% partition, not figured (VDD grid in two pieces); 8.7% VDD and 10.0% VSS in the first routed base top (feed points under an assumed chip M8 grid) | beam-route-3, top-route-3 |
| DRC markers beyond a stock block's | none | partition 0, top 0 | beam-route-3, top-route-3 |
| Partition utilization | 58% at the start | 58.0% synthesized, 73.8% routed | beam-route-3 |
| Top utilization of its own area | 52% at the start | 52.0% synthesized, 58.4% routed (own cells and SRAMs over the core less the partitions) | top-route-3 |
| Channels between partitions | 12 um at most | 1.20 um, free of top cells | top-route-3 |
| SLVT share | 32% of cells at most | partition 11.3%, top 7.3% | beam-route-3, top-route-3 |
| Scan chains | 300 flops at most, one clock domain each | partition: 16 chains of 194 to 199; top: 8 own chains of 84 to 242; all shift-simulated on the routed netlists | beam-route-3, top-route-3 |
| Line and branch coverage | 90% | partition 100% and 100%, top 99.5% and 99.3% | beam-route-3, top-route-3 sign-off |
| Mutants | 26 of 30 and 14 of 20 caught | partition 29 of 30 and 20 of 20, top 30 of 30 (29 without the extra bench) and 20 of 20 | beam-route-3, top-route-3 sign-off |
| Partition size | 24,000 cells planned | 16,000 synthesized, 19,930 placed | beam-route-3 |
| Top size | 14,000 cells planned | 8,063 synthesized, 12,595 placed (1,038 of them hold buffers, against 3,933 in top-route-2) | top-route-3 `eco1` |
| Power, func workload | none set | partition 9.44 mW, top 139.4 mW (estimate) | beam-route-3, top-route-3 |

## Closed and open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), review table
  (`doc/design_review.rst`, DR1 to DR25, DR16 to DR25 from the review of the
  revised floorplan) and the acceptance run (`doc/acceptance.rst`).
- Full RTL of both levels, a bit-exact reference model, and an eleven-run
  self-checking testbench written from the specification, with an extra
  bench that watches the SRAM slots. Every earlier surviving mutant now has
  a test that catches it, except one that is equivalent.
- Constraints of both levels by clock and interface in `func` and `shift`,
  with a written reason for every exception. Every port budget counts from
  the registers behind its ports, and flat timing prints each reference.
- The outline from both starting utilizations, with utilization taken as
  the flow takes it (own cells and SRAMs over the core less the partitions),
  in `die.tcl`, the floorplan check, the layout figures and the plan.
- The partition on its 88-row outline, routed and signed off (beam-route-3).
- The top's hold buffers cut to about a quarter by clocking each SRAM early
  from a buffer of its own, and the `uc_sync` register at its pin.
- Own checks, each shown failing on a bad input under `tests/cases/`:
  four-state reset simulation, scan shift simulation, floorplan and scan
  targets, SLVT share, utilization and channels, flat timing, and the
  hand-off read-back.

Open:
- **Top sign-off** (pending in `signoff/pending`). top-route-3's VDD grid is
  in two pieces: over the stack the M7 straps meet only the partitions' own
  M6 pins, so the band's grid joins the partitions' only through M6 at the
  stack's ends, and the end rows had been cut. The fix (stack against the
  north end, south rows kept under a soft blockage, commits `31c632a` and
  `bfe2fc3`) was checked with `check_power_grid` through global route
  (top-route-4) and on the final placement, not at sign-off. Before it, with the SRAM halo
  at 2 um all round, the rows between SRAMs dropped 8.7% and 10.0%.
- **Flat timing** (pending). flat-6, on top-route-3 `eco1`, misses setup by
  49.8 ps on 184 endpoints and the `core_clk` skew target (157.4 ps against
  100), since the SRAM that `sram_clock.tcl` clocks early is the earliest
  sink the check counts. Whether that target binds an SRAM clocked early for
  its hold is not settled.
- **Top timing.** After one ECO round setup misses by 73.2 ps at the slow
  corner on the register read mux (`u_regs.issue_beam[1]`, a select
  buffer tree into eight `reg_rdata` buses), and 43 pins break slew, most
  against the partition view's new 100 ps input limit. The second and third
  rounds were not run on it.
- **Release 1.0.** Not run: the top is not signed off, so neither
  `signoff run --release` of the top nor the hand-off views of the final
  databases exist. `make signoff` from a clean checkout was not run as one
  command; the levels were built stage by stage in `build/`.
- **Hand-off.** The targets and their read-back check
  (`scripts/handoff_check.sh`) were run on top-route-2's databases only.
  `doc/integration.rst` gives the figures of beam-route-3, top-route-3
  `eco1` and flat-6, all pre-release.
- **Timing view.** Partition inputs carry a 100 ps transition limit, at
  which the view's setup is written; hold is written with a sharp edge. The
  comparison of view and flat slack on the worst partition inputs
  (`scripts/partition_inputs.tcl`) was not run on a signed-off top.
- **Limits.** `cells = 48000` and `cells = 28000` in the locked limits are
  twice the planned 24,000 and 14,000. The locked limits give no shift-mode
  budgets for the functional ports; `psc_top.toml` adds them.
- **Verification.** The SRAM write-slot mutant is caught only by an extra
  bench, which a release does not count. The scrambler restart's reset term
  is equivalent (no test can catch it; reasoned, not proved).
- **Clock slew.** The SDC sets no clock-path slew limit, so no own check of
  it is run.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It needs the tools of the machine image: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`/opt/orfs/flow`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off.

CI runs in about 15 minutes on this machine (911 s in the last trial from a
clean clone, of commit bfe2fc3: 13 passed, 0 failed; later commits change
only documents and records).

Other targets: `make bench`, `make mutants`, `make place` (partition,
views and top through placement), `make fourstate`, `make scan-shift`,
`make images`, `make ir-sources` (sign-off's supply feed points from the
top's grid) and `make handoff` (GDS, LEF, Liberty and SPEF per corner,
netlist and the SDC of both modes, for each level, in `build/handoff/`,
then the read-back check). `make signoff` rebuilds both levels from a clean
checkout to GDS, the top through its three ECO rounds, runs `signoff
--release` on each, then the own checks (scan shift, flat timing, layout
figures, four-state simulation) and the hand-off views. By the times of
beam-route-3, top-route-3 and their sign-off runs it takes about three
hours, and it is not part of CI. Builds go to `build/`.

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
