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

![Placed top: eight partitions, two SRAM columns in the east band](doc/images/psc_top_placed.png)

The picture is the placed top of run top-place-2, drawn by
`scripts/top_image.tcl`; `doc/images/psc_beam_placed.png` is the placed
partition of run beam-place-1, drawn by `scripts/beam_image.tcl`. Both are
generated files.

## Targets and results

Figures come from the runs named, with the design and flow of commit
`1329348`; the testbench figures were measured again after the tests added
for the mutants. The partition's figures are its own. The top's timing rests
on the partition's abstract and is an estimate.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 4 core cycles per symbol and beam at most | 4.000 | testbench `workload`, `signoff --only bench` |
| Deskew read to east port | 14 cycles at most | 12 on every symbol of every run | testbench, all runs |
| First SOSF, lanes 400 symbols apart at +-100 ppm | 100,000 cycles at most | 1,693 | testbench `acceptance` |
| Partition size | 24,000 cells planned | 16,000 after synthesis (`MULTIPLIERS` = 3) | beam-place-1 |
| Top size | 14,000 cells planned | 8,079 after synthesis | top-place-2 |
| Partition setup WNS at placement, slow corner, func | -45 ps or better | -1.2 ps | beam-place-1 |
| Top setup WNS at placement, slow corner, func | -45 ps or better | -0.2 ps before the top's scan stitch (top-place-2), -6.5 ps with it (hold +32.6 ps), estimates on the partition's views | top-place-3 |
| Partition utilization | 58% at the start | 58.0% synthesized, 64.1% placed | beam-place-1 |
| Top utilization of its own area | 52% at the start | 5.3% synthesized, 6.6% placed (pending) | top-place-2 |
| Channels between partitions | 12 um at most | 3.24 um | top-place-2 |
| SLVT share | 32% of cells at most | 11.8% (partition) | beam-place-1 |
| Scan chains | 300 flops at most, one clock domain each | partition: 16 chains of 194 to 199; top: 7 core_clk chains of 241 or 242 and one pclk chain of 84; all 136 shift-simulated | beam-place-1, top-place-3 |
| Line and branch coverage | 90% | passes | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20, two survivors listed below | `signoff --only mutants` |
| Clock insertion and skew, Gray bounds on the routed top, IR drop, DRC, LVS, sign-off | as specified | not run yet | |

## Closed and open

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`) and review table
  (`doc/design_review.rst`, DR1 to DR15).
- Full RTL of both levels, a bit-exact reference model, and a ten-run
  self-checking testbench written from the specification; `signoff` passes
  design and bench at both levels, and coverage and mutants at the top.
- Constraints of both levels by clock and interface in `func` and `shift`.
- Both levels through placement at full size on a designed floorplan, with
  scan swapped and stitched at both levels, and both levels' early sign-off
  runs passing. The partition has also been through its clock tree and
  global route without overflow (beam-cts-1).
- Own checks: four-state reset simulation, scan shift simulation, floorplan and
  scan targets, each shown failing on a bad input under `tests/cases/`.

Open:
- The top's own area is 6.6% used against 52% (pending). The die is set by the partition
  stack at 1.2 to 1, and the band must hold two SRAM columns, so the top's
  logic, about half its planned size, cannot fill it. Shorter, wider
  partitions would narrow the band from 90 um toward 50 um.
- The top's clock tree, detailed routing of both levels, GDS, hand-off views,
  flat timing, the Gray bus report from the routed top, clock insertion and
  skew, IR drop, DRC, LVS and a whole sign-off run.
- Two surviving mutants stay listed. One moves every beam's SRAM write from
  slot cycle 2 to slot cycle 1 after a stretched slot, which no port shows.
  The other sticks bit 5 of the superframe block counter, reached only by
  superframes of 32 blocks or more: a run that reaches it catches it, but
  takes about 14 s of the 40 s bench budget, so it is not in the bench.
- The shift-mode hold of the partition after its clock tree misses by 5.1 ps
  on two scan inputs behind clock gates (beam-cts-1).
- CI takes about 29 minutes against an aim of 20.

The design is not signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It needs the tools of the machine image: `signoff`, OpenROAD and
OpenROAD-flow-scripts (`/opt/orfs/flow`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3. `signoff` is the project's sign-off; only SIGNOFF PASS
counts as signed off.

Other targets: `make bench`, `make mutants`, `make place` (partition,
abstract and top through placement), `make fourstate`, `make scan-shift`.
Builds go to `build/`.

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
