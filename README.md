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
variant; release 1.1 has no routed final top yet), drawn by `scripts/gds_image.py` (`make images`). The routed
partition (beam-route-3) and placed pictures are in `doc/images/`. All are
generated files.

## Status

Release 1.0 (commit `7c26e21`) is the last signed-off release. Both levels
passed sign-off under the release bars, and one `make signoff` from a clean
checkout rebuilt them (clean-1, `runs/clean_1.rst`):

    SIGNOFF PASS psc_top: 30 passed; ...    (signoff run signoff/psc_top.toml --release)
    SIGNOFF PASS psc_beam: 27 passed; ...   (signoff run signoff/psc_beam.toml --release)
    signoff: 12 passed, 0 failed            (make signoff, 3 h 26 min)

Release 1.1 is in progress on the main branch and is not signed off. It
counts every `core_clk` sink in the 100 ps skew window, the SRAM clock pins
included, and closes the top on partition views that carry the OCV derates.
Flat timing now judges the skew over every sink, and release 1.0's
netlists fail it (170.6 ps, flat-10). The top's new clock schedule met the
window on its routed base variant (64.2 ps over every sink, 559.8 ps
insertion, top-route-6), but the ECO rounds are not closed. In the second
try the second round crashed in OpenROAD's detailed router on every run, on
a database that the first round had routed twice in one session. The
mending of a round's routed slew now runs in a session of its own (third
try, `runs/top_route_6.rst`): its first round closed its routed slew in two mending passes and the second round routed through with +10.1 ps of setup and no slew pin over. The third and fourth rounds, the sign-off and flat timing of a final release 1.1 top have not been run. `make signoff` of the main branch
has not been run and is not expected to pass yet. The RTL has been frozen
since commit `aa42890`.

### Rebuilds

On one machine a rebuild of one commit has so far repeated exactly:
clean-1 rebuilt release 1.0's databases byte for byte. The top's
global-route stage can, however, give one of two databases from the same
input, on this machine too (repeat-1, `runs/repeat_1.rst`), and a second
machine of the same kind rebuilt `02b9cfd` with the other one. From there
its top differed within these figures, and its partition repeated exactly:

| Figure | clean-1 | second machine |
| --- | --- | --- |
| Top setup, func, slow / typical | +15.8 / +105.1 ps | +15.6 / +103.0 ps |
| Top hold, worst (shift, fast) | +9.9 ps | +9.2 ps |
| Top placed cells / hold buffers | 12,513 / 886 | 12,506 / 885 |
| Flat setup / hold, func, slow | +18.0 / +14.8 ps | +5.1 / +14.8 ps |
| Flat setup / hold, shift, slow and fast | +421.4 / +14.8, +651.1 / +6.0 ps | +425.9 / +14.8, +651.6 / +7.8 ps |
| `core_clk` insertion / skew (flip-flops, every sink) | 552.7 / 60.9 / 170.6 ps | 550.8 / 59.4 / 169.3 ps |

Neither glibc's FMA and AVX2 code paths, address randomization nor a single
timing thread decides which of the two databases the stage gives. The
register write bus into the far partitions, whose flat setup moved by 13 ps
between the two builds, gets an 18 ps repair margin in release 1.1's last
two ECO rounds; its effect on flat timing is not measured yet.

The figures below are those of release 1.0 (clean-1, commit `7c26e21`),
unless a row names a release 1.1 run. Release 1.1's figures come from
top-route-6: its routed base from commit `905dd56`, its first two ECO
rounds from commit `c78c8ca`. Figures of the top rest on the partition's timing views,
and every figure that involves the SRAM rests on its typical-only view, so
they are estimates.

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
| `core_clk` insertion / skew over every sink, flat, slow | 595 / 100 ps at most | release 1.0: 552.7 / 170.6 ps, missed (flip-flops alone 60.9 ps, the SRAM clock pins 43.8 to 109.7 ps earlier); release 1.1 routed base before its ECO rounds: 559.8 / 64.2 ps (flip-flops 48.3 ps, SRAMs -15.9 to +1.9 ps from the earliest flip-flop), not signed off | flat-9 and flat-10 (clean-1), flat-10 (top-route-6 base) |
| Lane clock insertion / skew, flat, slow | 595 / 80 ps at most | 267.2 to 267.7 ps / 11.4 ps | flat-9, clean-1 |
| Gray buses, flat, slow | 500 ps, 150 ps spread | all 16 pass: 179.0 ps worst, 32.5 ps widest spread (`runs/gray_buses_slow.rpt`) | flat-9, clean-1 |
| Static drop | 1% partition, 2% top | 0.43% partition, 1.56% top (10.9 mV; feed points under an assumed chip M8 grid, estimate) | beam-route-3, top-route-5 `eco` |
| DRC markers beyond a stock block's | none | partition 0, top 0; sign-off drew 105 of the top's 525 windows, the rest were not checked | clean-1 |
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
  (`doc/design_review.rst`, DR1 to DR30) and the acceptance run
  (`doc/acceptance.rst`), with its figure on RTL and on the final netlist.
- Full RTL of both levels, a bit-exact reference model, and an eleven-run
  self-checking testbench written from the specification, with an extra
  bench that watches the SRAM slots. Every earlier surviving mutant now has
  a test that catches it, except one that is equivalent.
- Constraints of both levels by clock and interface in `func` and `shift`,
  with a written reason for every exception. Every port budget counts from
  the registers behind its ports, and flat timing prints each reference.
- The outline from both starting utilizations, with the die goals met.
- Release 1.0: both levels routed and signed off under the release bars;
  flat timing in both modes at both corners, the lane clock targets and
  the Gray buses met.
- Release 1.0: one `make signoff` from a clean checkout of `7c26e21`
  rebuilt both levels, signed them off and ran every own check (clean-1:
  12 of 12 steps, the release figures repeated exactly).
- Release 1.1 so far: the partition's derated views, the top's `core_clk`
  schedule (every sink within 64.2 ps on the routed base), the `uc_sync`
  capture register within 10 ps of both port references, routed, and a
  first ECO round that closed its own routed slew (top-route-6).
- Hand-off views of both levels (`make handoff`) written from the
  signed-off databases and read back (`scripts/handoff_check.sh`), and the
  integration notes (`doc/integration.rst`).
- Own checks, each shown failing on a bad input under `tests/cases/`:
  four-state reset simulation, scan shift simulation, floorplan and scan
  targets, SLVT share, utilization and channels, flat timing (port
  reference, Gray bits, clock insertion, and skew over every sink, which
  release 1.0's netlists fail), and the hand-off read-back.

Open, or met only with a qualification:
- **Release 1.1 not closed.** The clock schedule, the derated views and
  the ECO rounds' slew checks are in the flow. In the second try the top's
  second ECO round crashed in detailed routing on a first-round database
  that had been routed twice in one session. The third try mends in a
  session of its own, and its first two rounds pass their checks. Rounds
  three and four, the top's sign-off, flat timing of the final netlists,
  the views against flat timing, `runs/signoff.csv` from release 1.1
  databases and the clean `make signoff` of release 1.1 are not done
  (`runs/top_route_6.rst`).
- **`core_clk` skew over every sink.** Release 1.0 misses it (170.6 ps).
  Release 1.1's schedule meets it on its routed base (64.2 ps), which is
  not a signed-off database.
- **Partition input buffers.** A `BUFx4` beside a partition pin drove the
  view's 25 fF pin with a 65 ps edge and cost the first ECO round 73.8 ps
  of setup on the register write bus; with `BUFx12f` the round lost
  20.4 ps, which the later rounds' repair has to win back.
- **Timing views against flat timing.** Not within "a few ps". The
  release 1.0 views carry no OCV derate in their setup and hold values and
  count the partition's clock tree from a sharp edge; flat minus view runs
  from -17.8 to +33.6 ps on the forty worst partition inputs
  (`runs/flat_7.rst`). The derated views of release 1.1 read -3.3 to
  +19.4 ps on flat-9's netlists (`runs/views_1.rst`); on a top closed on
  them they have not been measured yet.
- **Rebuilds across machines.** The top's global-route stage gives one of
  two databases from the same input (repeat-1); the cause was not found.
- **ECO router retry.** `DRT-1231` on a partition pin in release 1.0's
  first round made the retry take out the wires of all 418 nets of
  `u_beam5`. The retry now takes out only the failing pin's net; it has not
  been needed since, and the cause of the stop was not found.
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

CI runs in about 15 to 20 minutes on this machine (1,044 s in the last
trial from a clean clone, of commit `dc44882`: 13 passed, 0 failed; the
later commit changes only the README).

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
