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

![Routed partition psc_beam, M1 to M6](doc/images/psc_beam_routed.png)

![Routed top psc_top with the eight partitions and SRAMs, M1 to M7](doc/images/psc_top_routed.png)

The pictures are the routed GDS of runs beam-route-2 and top-route-2 (its
`eco` variant, the one signed off), drawn by
`scripts/gds_image.py` (`make images`). The placed pictures of runs
beam-place-1 and top-place-2 are in `doc/images/`. All four are generated
files.

## RTL freeze

The RTL is frozen at its content of commit `aa42890`, which no later run
changed: every fix that the layouts and sign-off runs called for was in the
constraints, the flow or the sign-off configuration. The die outline that the
specification's utilizations give is 270.864 x 225.72 um, 61,139 um2, derived
under 'Sizes' in `doc/plan.rst`. A later RTL change needs a reason from a
report, a review finding or a failing test.

## Targets and results

Figures come from the runs named. beam-route-2 ran with the design and flow
of commit `a4c6141` (its sign-off was run again with the top's denser grid,
which changed only the drop); top-route-2, flat-4 and the own checks on them
ran with the design, flow and scripts of this README's commit. Figures of the top that rest on the partition's abstract,
and every figure that involves the SRAM, whose view is typical only, are
estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per symbol and beam at most | 4.000 | sign-off bench, beam-route-2 |
| Deskew read to east port | 14 cycles at most | 12 on every symbol of every run | sign-off bench |
| First SOSF, lanes 400 symbols apart at +-100 ppm | 100,000 cycles at most | 1,693 | sign-off bench |
| Partition sign-off | SIGNOFF PASS | PASS, func and shift at both corners | beam-route-2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, func and shift at three corners (estimate: partition and SRAM views) | top-route-2 (`eco` variant, after three ECO rounds) |
| Partition setup / hold, func | 0 ps or better | slow +5.6 / +7.4 ps, fast +206.2 / +5.4 ps | beam-route-2 |
| Partition setup / hold, shift | 0 ps or better | slow +311.4 / +7.4 ps, fast +403.1 / +5.4 ps | beam-route-2 |
| Top setup / hold, func | 0 ps or better | slow +16.7 / +9.5 ps, fast +140.8 / +8.0 ps (estimate) | top-route-2 |
| Top setup / hold, shift | 0 ps or better | slow +720.2 / +9.5 ps, fast +805.3 / +8.0 ps (estimate) | top-route-2 |
| Flat setup / hold, func | 0 ps or better | slow -1.8 / +7.4 ps (setup missed on 1 endpoint, pending), fast +134.3 / +5.4 ps | flat-4 |
| Flat setup / hold, shift | 0 ps or better | slow +447.2 / +7.4 ps, fast +663.0 / +3.5 ps | flat-4 |
| `core_clk` insertion / skew, flat, slow | 595 / 100 ps at most | 581.6 ps / 88.0 ps | flat-4 |
| Lane clock insertion / skew, flat, slow | 595 / 80 ps at most | 272.3 to 272.9 ps / 38.5 ps | flat-4 |
| Gray buses, flat, slow | 500 ps, 150 ps spread | all 16 pass: 237.3 ps worst, 19.4 ps widest spread (`runs/gray_buses_slow.rpt`) | flat-4 |
| Static drop | 1% partition, 2% top | 0.47% partition, 1.57% top (feed points under an assumed chip M8 grid) | beam-route-2 sign-off on the new feed points, top-route-2 |
| DRC markers beyond a stock block's | none | partition 0, top 0 | beam-route-2, top-route-2 |
| Partition utilization | 58% at the start | 58.0% synthesized, 73.5% routed | beam-route-2 |
| Top utilization of its own area | 52% at the start | 9.4% routed (pending) | top-route-2 |
| Channels between partitions | 12 um at most | 3.11 to 3.31 um | top-route-2 |
| SLVT share | 32% of cells at most | partition 10.8%, top 5.3% | beam-route-2, top-route-2 |
| Scan chains | 300 flops at most, one clock domain each | partition: 16 chains of 194 to 199; top: 8 own chains; all shift-simulated on the routed netlists | beam-route-2, top-route-2 |
| Line and branch coverage | 90% | 100% and 100% (bench through the top) | beam-route-2 sign-off |
| Mutants | 26 of 30 and 14 of 20 caught | passes at both levels, survivors listed below | sign-off runs |
| Partition size | 24,000 cells planned | 16,000 synthesized, 19,835 placed | beam-route-2 |
| Top size | 14,000 cells planned | 8,063 synthesized, 13,807 placed (3,933 of them hold buffers, 273 clock balance buffers) | top-route-2 |

## Closed and open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`) and review table
  (`doc/design_review.rst`, DR1 to DR15).
- Full RTL of both levels, a bit-exact reference model, and a ten-run
  self-checking testbench written from the specification.
- Constraints of both levels by clock and interface in `func` and `shift`,
  with a written reason for every exception.
- The partition routed to GDS and signed off (SIGNOFF PASS, beam-route-2),
  with its views written from the routed database one corner a session and
  its hand-off views (`make handoff`).
- The top routed to GDS on the partition's routed views and signed off
  (SIGNOFF PASS, top-route-2, `eco` variant): a clock balance step after the
  tree (`flow/psc_top/clock_balance.tcl`), the partition's repair margins,
  `scan_clk` budgets on every port in the flow mode, M7 straps at 5.4 um,
  and a scripted three-round ECO on the routed database
  (`flow/psc_top/eco.tcl`, `make -C flow/psc_top eco`); its hand-off views
  (`make handoff`). The top's figures rest on the partition's and the SRAM's
  views and are estimates.
- Flat timing across the hierarchy (flat-4): hold met in both modes at both
  corners, `core_clk` insertion 581.6 ps and skew 88.0 ps, the lane clocks
  and all sixteen Gray buses within their targets.
- Own checks, each shown failing on a bad input under `tests/cases/`:
  four-state reset simulation, scan shift simulation, floorplan and scan
  targets, SLVT share, utilization and channels (`scripts/layout_figures.tcl`),
  and flat timing with clock insertion and skew and the Gray bus report
  (`scripts/flat_timing.sh`).
- RTL freeze, with the die outline above.

Open:
- Flat setup misses by 1.8 ps at the slow corner in `func` on one endpoint
  (flat-4, pending as `flat_timing_setup`): the `uc_sync` port, whose budget
  flat counts from a mean arrival that includes the partitions' registers,
  later than the top's own. The partition's view gives each input one setup
  value, taken with a sharp edge at the pin; the register bus reached the
  far copies with edges of about 500 ps and missed flat by 2.9 ps (flat-3)
  until the third ECO round split its long nets. That is a weakness of the
  view: a top that drives slow edges into a partition reads optimistic
  setup there.
- The die outline is to join the locked limits at RTL freeze; the limits
  files here are copies of the locked ones and are not edited.
- The top's own area is used far below 52% (pending). The die is set by the
  partition stack at 1.2 to 1, and the band must hold two SRAM columns, so the
  top's logic, about half its planned size, cannot fill it. Shorter, wider
  partitions would narrow the band from 90 um toward 50 um.
- Surviving mutants stay listed. At the top, one moves every beam's SRAM write
  from slot cycle 2 to slot cycle 1 after a stretched slot, which no port
  shows, and one sticks bit 5 of the superframe block counter, reached only by
  superframes of 32 blocks or more. In the partition, sign-off lists three:
  the link flag stuck at 0 in the lane side's fill count, the reset term of
  the reference scrambler's restart, and the pad flag inverted.
- Clock-path slew is not limited by the SDC, so no own check of it is run;
  sign-off's own clock slew figure is in the run records.

Both levels are signed off, each by its own `signoff run`. Flat timing of
the whole design still misses setup by 1.8 ps on one port path.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It needs the tools of the machine image: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`/opt/orfs/flow`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `signoff` is the project's sign-off; only SIGNOFF PASS
counts as signed off.

It runs in about 15 minutes on this machine (849 s in the last trial from a
clean clone, of commit ffbeb2a: 13 passed, 0 failed).

Other targets: `make bench`, `make mutants`, `make place` (partition,
abstract and top through placement), `make fourstate`, `make scan-shift`,
`make images` (pictures of the routed levels), `make ir-sources` (sign-off's
supply feed points from the top's grid) and `make handoff` (GDS, LEF,
Liberty per corner, netlist, SPEF and the SDC of both modes, for each level,
in `build/handoff/`). `make signoff` rebuilds both levels from a clean
checkout to GDS, the top through its three ECO rounds, runs `signoff` on each
and then the own checks (scan shift, flat timing, layout figures, four-state
simulation) and the hand-off views; by the times of beam-route-2,
top-route-2 and their sign-off runs it takes about two and a half hours, and
it is not part of CI. Builds go to `build/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | `common/` wrappers (synchronizers, reset synchronizers, clock gates, clock multiplexers), `beam/` the partition, `top/` the top, `sim/` the SRAM's behavioural model |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC of both levels and modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks by level |
| `scripts/` | scan, floorplan, image, CI and own check scripts |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, plan and review |
| `runs/` | run table and records |
| `tests/cases/` | test inputs and deliberate faults written for the checks |
