# polydeuces-psc: benches, flows, checks and hand-off views
#
# make ci       what CI runs on every landing
# make place    partition through its clock tree, its views, top through placement
# make signoff  every level from a clean checkout, with sign-off and own checks

SHELL := /bin/bash
CI_OUT := build/ci

.PHONY: ci lock bench bench-top bench-beam mutants beam-place beam-cts beam-abstract \
        top-synth top-floorplan top-place place early-beam early-top \
        fourstate scan-shift images handoff signoff ir-sources mutants-beam

# Sign-off groups that need only the sources
lock:
	signoff lock

bench-top:
	signoff run signoff/psc_top.toml --only lock,design,bench --out $(CI_OUT)/top_bench

bench-beam:
	signoff run signoff/psc_beam.toml --only lock,design,bench --out $(CI_OUT)/beam_bench

bench: bench-top bench-beam

mutants:
	signoff run signoff/psc_top.toml --only coverage,mutants --out $(CI_OUT)/top_mutants

mutants-beam:
	signoff run signoff/psc_beam.toml --only coverage,mutants --out $(CI_OUT)/beam_mutants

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

# Hold buffers of both routed levels by cause, one mode and corner a session
HOLD_OUT ?= build/checks/hold_causes
BEAM_FINAL = build/beam_flow/results/asap7/psc_beam/base
TOP_FINAL = build/top_flow/results/asap7/psc_top/eco
.PHONY: hold-causes clock-edges
hold-causes:
	mkdir -p $(HOLD_OUT)
	for mode in func shift; do for corner in slow fast; do \
	  HOLD_LEVEL=psc_beam HOLD_DB=$(BEAM_FINAL)/6_final.odb HOLD_SPEF=$(BEAM_FINAL)/6_final.spef \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_OUT=$(HOLD_OUT)/psc_beam_$${mode}_$${corner}.tsv \
	    openroad -exit -no_init -no_splash scripts/hold_causes.tcl > $(HOLD_OUT)/psc_beam_$${mode}_$${corner}.log 2>&1 || exit 1; \
	  HOLD_LEVEL=psc_top HOLD_DB=$(TOP_FINAL)/6_final.odb HOLD_SPEF=$(TOP_FINAL)/6_final.spef HOLD_VIEWS=build/beam_flow/views \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_OUT=$(HOLD_OUT)/psc_top_$${mode}_$${corner}.tsv \
	    openroad -exit -no_init -no_splash scripts/hold_causes.tcl > $(HOLD_OUT)/psc_top_$${mode}_$${corner}.log 2>&1 || exit 1; \
	done; done
	scripts/hold_causes.py psc_beam $(HOLD_OUT)
	scripts/hold_causes.py psc_top $(HOLD_OUT)

# Clock edges at the partitions' pins of the routed top, for the views
# (VIEW_CLOCK_EDGES_* in flow/psc_beam/config.mk)
EDGE_VARIANT ?= base
clock-edges:
	for corner in slow typical fast; do \
	  EDGE_DB=build/top_flow/results/asap7/psc_top/$(EDGE_VARIANT)/6_final.odb \
	  EDGE_SPEF=build/top_flow/results/asap7/psc_top/$(EDGE_VARIANT)/6_final.spef \
	  EDGE_VIEWS=build/beam_flow/views EDGE_CORNER=$$corner \
	    openroad -exit -no_init -no_splash scripts/clock_pin_edges.tcl | grep '^VIEW_CLOCK_EDGES' || exit 1; \
	done

# Every landing
ci:
	scripts/ci.sh
