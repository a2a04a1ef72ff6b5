# polydeuces-psc: benches, flows, checks and hand-off views
#
# make ci       what CI runs on every landing
# make place    partition through its clock tree, its views, top through placement
# make signoff  every level from a clean checkout, with sign-off and own checks

SHELL := /bin/bash
CI_OUT := build/ci

.PHONY: ci lock bench bench-top bench-beam mutants beam-place beam-cts beam-abstract \
        top-synth top-floorplan top-place place early-beam early-top \
        fourstate scan-shift images handoff signoff ir-sources

# Sign-off groups that need only the sources
lock:
	signoff lock

bench-top:
	signoff run signoff/psc_top.toml --only lock,design,bench --out $(CI_OUT)/top_bench

bench-beam:
	signoff run signoff/psc_beam.toml --only lock,design,bench --out $(CI_OUT)/beam_bench

bench: bench-top bench-beam

mutants:
	signoff run signoff/psc_top.toml --only mutants --out $(CI_OUT)/top_mutants

# Partition
beam-place:
	$(MAKE) -C flow/psc_beam place

beam-cts:
	$(MAKE) -C flow/psc_beam cts

beam-abstract:
	$(MAKE) -C flow/psc_beam abstract

early-beam:
	signoff run signoff/psc_beam.toml --early build/beam_flow/results/asap7/psc_beam/base/3_place.odb --out $(CI_OUT)/beam_early

# Top
top-synth:
	$(MAKE) -C flow/psc_top synth

top-floorplan:
	$(MAKE) -C flow/psc_top floorplan

top-place:
	$(MAKE) -C flow/psc_top place

early-top:
	signoff run signoff/psc_top.toml --early build/top_flow/results/asap7/psc_top/base/1_synth.v --out $(CI_OUT)/top_early

place: beam-place beam-cts beam-abstract top-place

# Own checks
fourstate:
	scripts/fourstate_check.sh

scan-shift:
	scripts/scan_shift_check.sh psc_beam --db build/beam_flow/results/asap7/psc_beam/base/3_place.odb

# Supply feed points for sign-off's drop analysis, from the top's power grid:
# the partition is fed where the top's M7 straps cross its M6 pins, the top
# where a chip grid's M8 straps at 21.6 um would cross its M7 straps
TOP_GRID_DB = build/top_flow/results/asap7/psc_top/base/2_4_floorplan_pdn.odb
ir-sources:
	IR_TOP_DB=$(TOP_GRID_DB) IR_LEVEL=psc_beam IR_OUT=signoff/psc_beam.sources.toml \
	  openroad -exit -no_init scripts/ir_sources.tcl
	IR_TOP_DB=$(TOP_GRID_DB) IR_LEVEL=psc_top IR_CHIP_M8_PITCH_UM=21.6 IR_OUT=signoff/psc_top.sources.toml \
	  openroad -exit -no_init scripts/ir_sources.tcl

# Hand-off views of both levels, in HANDOFF_DIR, and their read-back
HANDOFF_DIR ?= build/handoff
.PHONY: handoff-check
handoff:
	$(MAKE) -C flow/psc_beam handoff HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
	$(MAKE) -C flow/psc_top handoff HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
	$(MAKE) handoff-check

handoff-check:
	scripts/handoff_check.sh $(HANDOFF_DIR)

# Pictures of both routed levels from their GDS, for the README
images:
	klayout -zz -rd gds=build/beam_flow/results/asap7/psc_beam/base/6_final.gds \
	  -rd out=doc/images/psc_beam_routed.png -rd width=1600 -r scripts/gds_image.py
	klayout -zz -rd gds=build/top_flow/results/asap7/psc_top/eco/6_final.gds \
	  -rd out=doc/images/psc_top_routed.png -rd width=1200 -r scripts/gds_image.py

# Both levels to GDS, sign-off and the own checks; hours, outside CI
signoff:
	scripts/signoff.sh

# Release 1.2: the spectrum ECO on release 1.1's partition (eco/spectrum)
# The patches go to a copy of the sources; rtl/, model/ and tb/ stay release 1.1's.
ECO = build/eco/spectrum
ECO_SRC = $(ECO)/src
# In release 1.1's order, globbed when the recipe runs, after the patches
ECO_BEAM_FILES = $$(cd $(ECO_SRC) && LC_ALL=C; for file in rtl/common/*.sv rtl/beam/*.sv; do printf "%s " $(abspath $(ECO_SRC))/$$file; done)
.PHONY: eco-sources eco-synth eco-bench

eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in eco/spectrum/*.patch; do patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done

eco-synth: eco-sources
	$(MAKE) -C flow/psc_beam synth WORK_HOME=$(abspath $(ECO))/synth VERILOG_FILES="$(ECO_BEAM_FILES)"

eco-bench: eco-sources
	signoff run signoff/psc_top_spectrum.toml --only lock,design,bench --out $(CI_OUT)/top_spectrum_bench
	signoff run signoff/psc_beam_spectrum.toml --only lock,design,bench --out $(CI_OUT)/beam_spectrum_bench

# Hand-off views of release 1.2: the ECO partition and the top on its views
ECO_HANDOFF_DIR = $(ECO)/handoff
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) -C flow/psc_beam handoff HANDOFF_DIR=$(abspath $(ECO_HANDOFF_DIR)) \
	  RESULTS=$(abspath build/beam_flow/results/asap7/psc_beam/spectrum)
	$(MAKE) -C flow/psc_top handoff HANDOFF_DIR=$(abspath $(ECO_HANDOFF_DIR)) \
	  ECO_RESULTS=$(abspath build/top_flow/results/asap7/psc_top/spectrum) BEAM_VIEWS=$(abspath $(ECO)/views)
	scripts/handoff_check.sh $(ECO_HANDOFF_DIR)

# Every landing
ci:
	scripts/ci.sh
