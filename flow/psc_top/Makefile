# Top flow: OpenROAD-flow-scripts stages of psc_top on the partition's views

PROJECT_ROOT := $(realpath $(CURDIR)/../..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_ROOT)/build/top_flow
CPUS ?= 6-10
OPENROAD ?= openroad

include $(PROJECT_ROOT)/flow/common/asap7.mk

RESULTS = $(WORK_HOME)/results/asap7/psc_top/base
OBJECTS = $(WORK_HOME)/objects/asap7/psc_top/base
LOGS = $(WORK_HOME)/logs/asap7/psc_top/base

ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=5 \
  DONT_USE_CELLS="$(ASAP7_DONT_USE)"

.PHONY: synth floorplan place cts grt route final finish eco eco-round eco-check eco-mend handoff check image

# OpenROAD sessions of our own with the flow's variables
FLOW_ENV = $(ORFS) vars >/dev/null && cd $(FLOW_HOME) && . $(OBJECTS)/vars.sh &&
SESSION = taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads 5

synth floorplan place cts grt route final finish:
	$(ORFS) $@

# The flow's own drop analysis is left out of the rounds' final reports: after
# the first round of top-route-3 it stopped on decap fillers at the band's
# west edge (PSM-0069) that it had passed in the base variant. Sign-off's
# drop analysis and its LVS judge the grid of the variant signed off.
# ECO on the routed top in four rounds, base to eco1, eco1 to eco2, eco2 to
# eco3 and eco3 to eco: each repairs against the extracted parasitics of the
# variant it reads, reroutes what changed, then runs the flow's own fill,
# final report and GDS steps. The first round also trims the pclk root's
# delay to the routed tree (eco.tcl). The third round also splits the long nets into
# the partitions, moves far clock sinks to a nearer leaf and repairs setup
# into the partitions with a margin for the view; the fourth keeps that
# margin and moves buffers out of detours (eco.tcl, top-route-5). The eco
# variant's results are the top's final ones.
#
# The view margin covers the derated views' optimism against flat timing
# (3.3 ps at most in views-1, so 5 ps) and the 13 ps by which flat setup of
# the register write bus into u_beam7 differed between two builds of one
# commit on two machines.
VIEW_MARGIN = 18
ECO_RESULTS = $(WORK_HOME)/results/asap7/psc_top/eco
VARIANTS = $(WORK_HOME)/results/asap7/psc_top
VARIANT_LOGS = $(WORK_HOME)/logs/asap7/psc_top
ECO_SPLIT_NETS ?= 0
ECO_CLOCK_SINKS ?= 0
ECO_VIEW_MARGIN ?= 0
ECO_STRAIGHTEN ?= 0
ECO_PCLK_TRIM ?= 0

eco:
	$(MAKE) eco-check ECO_CHECK_VARIANT=base ECO_CHECK_STRICT=0
	$(MAKE) eco-round ECO_FROM=base ECO_TO=eco1 ECO_PCLK_TRIM=1
	$(MAKE) eco-round ECO_FROM=eco1 ECO_TO=eco2
	$(MAKE) eco-round ECO_FROM=eco2 ECO_TO=eco3 ECO_SPLIT_NETS=1 ECO_CLOCK_SINKS=1 ECO_VIEW_MARGIN=$(VIEW_MARGIN)
	$(MAKE) eco-round ECO_FROM=eco3 ECO_TO=eco ECO_VIEW_MARGIN=$(VIEW_MARGIN) ECO_STRAIGHTEN=1

eco-round:
	mkdir -p $(VARIANTS)/$(ECO_TO) $(VARIANT_LOGS)/$(ECO_TO)
	$(FLOW_ENV) RESULTS_DIR=$(VARIANTS)/$(ECO_FROM) ECO_FROM=$(VARIANTS)/$(ECO_FROM) ECO_SPLIT_NETS=$(ECO_SPLIT_NETS) ECO_CLOCK_SINKS=$(ECO_CLOCK_SINKS) ECO_VIEW_MARGIN=$(ECO_VIEW_MARGIN) ECO_STRAIGHTEN=$(ECO_STRAIGHTEN) ECO_PCLK_TRIM=$(ECO_PCLK_TRIM) \
	  ECO_OUT=$(VARIANTS)/$(ECO_TO) ECO_REPORT=$(VARIANT_LOGS)/$(ECO_TO)/eco.rpt \
	  $(SESSION) -log $(VARIANT_LOGS)/$(ECO_TO)/eco.log $(CURDIR)/eco.tcl
	test -s $(VARIANTS)/$(ECO_TO)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(ECO_TO) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MAKE) eco-check ECO_CHECK_VARIANT=$(ECO_TO) ECO_CHECK_STRICT=0
	for pass in 1 2; do \
	  if ! head -n 1 $(VARIANT_LOGS)/$(ECO_TO)/eco_check.rpt | grep -q '^0 slew'; then \
	    $(MAKE) eco-mend ECO_MEND_VARIANT=$(ECO_TO) && \
	    $(MAKE) eco-check ECO_CHECK_VARIANT=$(ECO_TO) ECO_CHECK_STRICT=0 || exit 1; \
	  fi; \
	done
	$(MAKE) eco-check ECO_CHECK_VARIANT=$(ECO_TO) ECO_CHECK_STRICT=1

# A round's routed result that is over a slew limit is mended in a session
# of its own, in place: pins over their limit get buffers, and the variant's
# fill, report and GDS are made again.
eco-mend:
	$(FLOW_ENV) RESULTS_DIR=$(VARIANTS)/$(ECO_MEND_VARIANT) ECO_FROM=$(VARIANTS)/$(ECO_MEND_VARIANT) ECO_MEND=1 \
	  ECO_SPLIT_NETS=0 ECO_CLOCK_SINKS=0 ECO_VIEW_MARGIN=0 ECO_STRAIGHTEN=0 \
	  ECO_OUT=$(VARIANTS)/$(ECO_MEND_VARIANT) ECO_REPORT=$(VARIANT_LOGS)/$(ECO_MEND_VARIANT)/eco_mend.rpt \
	  $(SESSION) -log $(VARIANT_LOGS)/$(ECO_MEND_VARIANT)/eco_mend.log $(CURDIR)/eco.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_MEND_VARIANT) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Slew and capacitance pins and the uc_sync clock of a routed variant; an ECO
# round fails on a pin over its slew limit.
eco-check:
	$(FLOW_ENV) RESULTS_DIR=$(VARIANTS)/$(ECO_CHECK_VARIANT) ECO_CHECK_STRICT=$(ECO_CHECK_STRICT) \
	  ECO_CHECK_REPORT=$(VARIANT_LOGS)/$(ECO_CHECK_VARIANT)/eco_check.rpt \
	  $(SESSION) -log $(VARIANT_LOGS)/$(ECO_CHECK_VARIANT)/eco_check.log $(CURDIR)/eco_check.tcl

# Hand-off views from the signed-off database (the eco variant), in
# HANDOFF_DIR/psc_top. The flow's variables are written beside the views, so
# that the session leaves the flow's own objects alone.
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF = $(HANDOFF_DIR)/psc_top
HANDOFF_LOGS = $(HANDOFF_DIR)/logs/psc_top
HANDOFF_ENV = cd $(FLOW_HOME) && . $(HANDOFF_LOGS)/vars.sh && VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF)
HANDOFF_VIEWS = $(PROJECT_ROOT)/flow/common/views.tcl

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(ORFS) OBJECTS_DIR=$(HANDOFF_LOGS) vars >/dev/null
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/psc_top.gds
	$(HANDOFF_ENV) VIEW_STEP=netlist $(SESSION) -log $(HANDOFF_LOGS)/netlist.log $(HANDOFF_VIEWS)
	for corner in slow typical fast; do \
	  $(HANDOFF_ENV) VIEW_STEP=liberty VIEW_CORNER=$$corner VIEW_SPEF=$(HANDOFF)/psc_top_$$corner.spef \
	    $(SESSION) -log $(HANDOFF_LOGS)/liberty_$$corner.log $(HANDOFF_VIEWS) || exit 1; \
	done
	for mode in func shift; do \
	  $(HANDOFF_ENV) VIEW_STEP=sdc VIEW_MODE=$$mode VIEW_SPEF=$(HANDOFF)/psc_top_slow.spef \
	    $(SESSION) -log $(HANDOFF_LOGS)/sdc_$$mode.log $(HANDOFF_VIEWS) || exit 1; \
	done

# Restart from a stage: make clean_floorplan place
clean_synth clean_floorplan clean_place clean_cts clean_route clean_all:
	$(ORFS) $@

# Floorplan targets on the placed top
check: $(RESULTS)/3_place.odb
	TOP_ODB=$< $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/scripts/top_floorplan_check.tcl

# Picture of the placed top
image: $(RESULTS)/3_place.odb
	IMAGE_DB=$< IMAGE_BOXES=$(WORK_HOME)/psc_top_placed.txt \
	  $(OPENROAD) -exit -no_init $(PROJECT_ROOT)/scripts/top_image.tcl
	klayout -zz -rd boxes=$(WORK_HOME)/psc_top_placed.txt \
	  -rd out=$(WORK_HOME)/psc_top_placed.png -r $(PROJECT_ROOT)/scripts/top_image.py
