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

The routed top of release 2.0 (top-route-10, clean-5), drawn from its GDS by
`scripts/gds_image.py` (`make images`, a generated file).

## Status

Release 2.0 is a full revision of the block from RTL: the spectral
inversion of release 1.2 moves into `rtl/`, the partition's `core_clk` and
`lane_rclk` pins each drive one buffer beside the pin, hold repair is fixed
at its causes (`doc/plan.rst`, 'Clock entry of the partition' and 'Hold
repair'), and a written `SF_BLOCKS` applies on every beam from the same
superframe (`doc/interface.rst`, the `SF_BLOCKS` row).

**Both levels of release 2.0 are signed off.** One `make signoff` from a
clean checkout (clean-5, `runs/clean_5.rst`) built both levels to GDS, and
its own checks passed except the views against flat timing. Its two
sign-off failures were answered on the same layouts: the partition's bench
checks had run on the testbench before its `SF_BLOCKS` run landed, and the
top's record still held release 1.1's figures. Run again in the main
checkout at `6066da3`, after `--record`, both give SIGNOFF PASS under the
release bars (`psc_beam` 27 checks, `psc_top` 30 checks).

The figures come from clean-5 and those sign-off runs, on the layouts of
the flow at `9856148` (the partition's at `ab08375`, whose layout inputs are
the same). Figures of the top rest on the partition's timing views, and
every figure that involves the SRAM rests on its typical-only view, so they
are estimates.

## Targets and results

| Target | Specification | Measured (release 2.0) | Run |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per symbol and beam at most | 4 | sign-off bench |
| Deskew read to east port | 14 cycles at most | 12 on every symbol of every run | sign-off bench |
| First SOSF, lanes 400 symbols apart at +-100 ppm | 100,000 cycles at most | 1,693; 9,209 at most over the runs | sign-off bench |
| Beams aligned after an `SF_BLOCKS` write | every SOSF on the same output symbol | 3, 2 and ten superframes of 1 block on every beam, writes landing between the beams' starts | sign-off bench, `superframe` run |
| Spectral inversion | Q negated from the swap symbol on, latency unchanged | every check of the `spectrum` run passes | sign-off bench |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 27 checks | beam-route-10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks | top-route-10 |
| Die | at most 50,000 um2, 1.19 to 1.21 | 243.324 x 202.770 um, 49,339 um2, 1.200 | top-route-10 |
| Partition setup / hold, func | 0 ps or better | slow +3.3 / +29.3 ps, typical +142.7 / +16.5 ps, fast +216.6 / +8.6 ps | beam-route-10 |
| Partition setup / hold, shift | 0 ps or better | slow +281.5 / +29.3 ps, typical +343.3 / +16.5 ps, fast +376.8 / +8.6 ps | beam-route-10 |
| Top setup / hold, func | 0 ps or better | slow +13.7 / +40.1 ps, typical +108.8 / +23.3 ps, fast +155.6 / +12.1 ps | top-route-10 |
| Top setup / hold, shift | 0 ps or better | slow +718.8 / +35.3 ps, typical +773.8 / +23.3 ps, fast +803.8 / +9.8 ps | top-route-10 |
| Flat setup / hold | 0 ps or better | func slow +28.7 / +29.3 ps, func fast hold +8.6 ps, shift fast hold +4.8 ps | clean-5 |
| `core_clk` insertion / skew over every sink, flat, slow | 595 / 100 ps at most | 559.6 / 77.2 ps (flip-flops 58.0 ps) | clean-5 |
| Lane clocks, flat, slow | 595 / 80 ps at most | 284.3 to 284.7 / 14.4 ps | clean-5 |
| Gray buses, flat, slow | 500 ps, 150 ps spread | all 16 pass: 208.8 ps worst, 74.5 ps widest spread | clean-5 |
| Views against flat timing | at least -5 ps (flat minus view) | inputs -0.3 to +28.2 ps (setup), -0.0 to +2.1 ps (hold); outputs -23.4 to +49.6 ps (setup), -26.3 to +23.5 ps (hold), below -5 ps only on `scan_out` and `coef_armed`: open | clean-5 |
| Hold buffers | at most 1,650 a partition, 670 in the top | partition 856, top 354 (release 1.1: 3,357 and 1,347) | clean-5 |
| Static drop | 1% partition, 2% top | partition 0.49%, top 1.81% | beam-route-10, top-route-10 |
| Partition utilization | 58% at the start | 57.9% at the start, 70.9% routed | beam-route-10 |
| Top utilization of its own area | 52% at the start, 70% at most | 51.5% at the start, 57.6% routed | top-route-10 |
| Channels between partitions | 12 um at most | 1.20 um | top-route-10 |
| SLVT share | 32% of cells at most | partition 16.5%, top 7.8% | clean-5 |
| Scan chains | 300 flops at most, one clock domain each | partition 16 chains, 3,140 flops; top 136 chains, 1,773 flops; all shift-simulated | clean-5 |
| Line and branch coverage | 90% | partition 100% and 100%, top 99.5% and 99.4% | beam-route-10, top-route-10 |
| Mutants | 26 of 30 and 14 of 20 caught | partition 29 of 30 and 20 of 20; top 28 of 30 and 19 of 20 (survivors below) | beam-route-10, top-route-10 |
| Partition size | 24,000 cells planned | 16,194 synthesized, 17,919 placed | beam-route-10 |
| Power, func workload | none set | partition 9.49 mW; top 140.0 mW, of which the SRAMs 132.8 mW and the partitions 8 x 9.49 mW | beam-route-10, top-route-10 |

## Releases

| Release | Commit | What it is |
| --- | --- | --- |
| 1.0 | `7c26e21` | first signed-off layout of both levels (clean-1) |
| 1.1 | `77b44c8` | every `core_clk` sink in the 100 ps window, derated partition views (clean-3) |
| 1.2 | `3d30647` | spectral inversion as a functional ECO on release 1.1's partition (clean-4) |
| 2.0 | this branch | spectral inversion in the RTL, the clock entry at the partition's pins, hold repair at its causes, `SF_BLOCKS` taken together by every beam, both levels rebuilt (clean-5) |

Each release rebuilds with `make signoff` from its own commit. Release 1.2's
ECO stage, patches and sign-off configurations live in its commit only.

## Closed and open

Closed:
- Release 2.0 of both levels: SIGNOFF PASS under the release bars, from the
  layouts of one clean `make signoff` (clean-5), with flat timing, scan
  shift through every chain, clock-tree slew, layout figures, the hold
  count by cause, the four-state simulation and the hand-off views passing.
- `SF_BLOCKS` is copied by every partition at a start and with the vector
  that carries the SOSF markers, so a broadcast write between the beams'
  superframe starts, or between a start and the release, changes every
  beam with the same superframe. The superframe run fails on the previous
  RTL and passes now (`runs/beam_route_10.rst`).
- The top's static crossing entry covers `reg_rdata[31:28]` only, and the
  crossing check passes at the top with it.
- The interface and plan state what the design does in the places where
  they had been false or silent (`lane_ready`'s asynchronous clear, the
  counters, `BEAM_STATUS`, resets, starts and where requests meet).
- The top's routing: each SRAM's east edge on an M3 track, and the routed
  base clean after 7 iterations (top-route-9 stuck at one violation after
  64).
- Hold: the `pclk` root's delay counted at the fast corner, so the top's
  register bus and `pclk` take 151 hold buffers (598 in release 1.1); 354
  in the top and 856 in a partition.
- The fast view's clock-to-output arcs on the earliest path: `lane_ready`
  and the data outputs now agree with flat timing.

Open:
- **Views against flat timing** (`signoff/pending`,
  `partition_views:flat_match`): 55 `scan_out` and 8 `coef_armed` pins
  still read up to 26.3 ps optimistic for hold at the fast corner and 23.4
  ps for setup at the slow corner, because the view gives their long nets at
  the top as a lumped load. Flat timing passes.
- **Skew over every sink** (`clock_window:routed_base`): 77.2 ps on the
  final top, within the 100 ps but over the about 70 ps aimed at.
- **The views' clock edges** read on this top's base (slow `core_clk`
  23.0 ps) differ from those the views were written at (20.3 ps) by up to
  2.7 ps; the views were not written again.
- **Mutant survivors** (sign-off's draws):
  - `vec_mark` inverted in the partition's `SF_BLOCKS` copy, in a beam
    that leads: the superframe run's writes land only between the leading
    and lagging beams' starts. A write in mid-superframe, after the SOSF
    vector, would catch it; that run has not been written.
  - `vec_valid` stuck at 1 in the same copy: it differs only when a skew
    flush drops a vector that carries an SOSF marker while a write waits.
  - The SRAM write slot in the slot timer (carried over from release 1.1,
    caught only by an extra bench).
- Testbench weaknesses: where a write straddles a copy edge the model
  accepts either length on each beam, and only the superframe run's own
  alignment check catches a split; the lane buffer bound then follows the
  least advanced branch and can raise false overflow errors; the bench's
  waiting helpers assume one `SF_BLOCKS` value; the RTL runs sum to 29 s on
  a quiet machine and over 40 s beside a layout run.
- The partition's setup slack is +3.3 ps, with seven endpoints within
  10 ps and no Vt swap left that kept the hold guard.
- Carried over from release 1.1 (`runs/release_1_1.rst`): the global-route
  stage that gives one of two databases, the locked cell limits at twice the
  plan, the equivalent scrambler reset term, and sign-off's DRC on a drawn
  part of the windows.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It needs the tools of the machine image: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`/opt/orfs/flow`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `signoff` is the project's sign-off, and only SIGNOFF
PASS counts as signed off. CI runs `lock,design,bench` with coverage and
mutants at both levels, the partition through its clock tree and its views,
the top through placement, early sign-off of both levels and the own checks
on the placed databases. The trial of `0487c8b` from a clean clone, with an empty `HOME`, passed
13 of 13 steps in 1,430 s while a layout run used five other cores; the
later commits change records, documents and the sign-off record only.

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
