# Beam partition flow: OpenROAD-flow-scripts stages, checks and the partition's views

PROJECT_ROOT := $(realpath $(CURDIR)/../..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_ROOT)/build/beam_flow
CPUS ?= 0-5

include $(PROJECT_ROOT)/flow/common/asap7.mk

RESULTS = $(WORK_HOME)/results/asap7/psc_beam/base
OBJECTS = $(WORK_HOME)/objects/asap7/psc_beam/base
LOGS = $(WORK_HOME)/logs/asap7/psc_beam/base
VIEWS = $(WORK_HOME)/views

ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=6 \
  DONT_USE_CELLS="$(ASAP7_DONT_USE)"

# OpenROAD sessions of our own with the flow's variables, so that their exit
# status counts (the flow's run target pipes it through tee)
FLOW_ENV = $(ORFS) vars >/dev/null && cd $(FLOW_HOME) && . $(OBJECTS)/vars.sh &&
OPENROAD = taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads 6

.PHONY: synth floorplan place cts route finish abstract handoff check ci_checks image ci

# Stages; ORFS keeps each stage's database and restarts from the first one
# that is missing, so after a change: make clean_place place
synth floorplan place cts route finish:
	$(ORFS) $@

clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish clean_all:
	$(ORFS) $@

# Timing views and LEF of the partition, one corner a session
# The views come from the routed partition with its extracted SPEF. CI, which
# stops at the clock tree, writes them from 4_cts.odb with ABSTRACT_STAGE=cts.
ABSTRACT_STAGE ?= final
ifeq ($(ABSTRACT_STAGE),cts)
ABSTRACT_DB = $(RESULTS)/4_cts.odb
ABSTRACT_SPEF =
else
ABSTRACT_DB = $(RESULTS)/6_final.odb
ABSTRACT_SPEF = $(RESULTS)/6_final.spef
endif

abstract: $(VIEWS)/psc_beam.lef $(VIEWS)/psc_beam_slow.lib $(VIEWS)/psc_beam_typical.lib $(VIEWS)/psc_beam_fast.lib

$(VIEWS)/psc_beam_%.lib: $(ABSTRACT_DB) $(CURDIR)/abstract.tcl $(PROJECT_ROOT)/flow/common/timing_model.tcl \
  $(PROJECT_ROOT)/constraints/psc_beam.sdc
	mkdir -p $(VIEWS) $(LOGS)
	$(FLOW_ENV) ABSTRACT_DB=$(ABSTRACT_DB) ABSTRACT_SPEF=$(ABSTRACT_SPEF) ABSTRACT_CORNER=$* ABSTRACT_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/abstract_$*.log $(CURDIR)/abstract.tcl

$(VIEWS)/psc_beam.lef: $(VIEWS)/psc_beam_slow.lib

# Hand-off views from the signed-off database, in HANDOFF_DIR/psc_beam
# Liberty and LEF come from the same script as the views that the top is built
# on. The flow's variables are written beside the views, so that the session
# leaves the flow's own objects alone.
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF = $(HANDOFF_DIR)/psc_beam
HANDOFF_LOGS = $(HANDOFF_DIR)/logs/psc_beam
HANDOFF_ENV = cd $(FLOW_HOME) && . $(HANDOFF_LOGS)/vars.sh &&

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(ORFS) OBJECTS_DIR=$(HANDOFF_LOGS) vars >/dev/null
	cp $(RESULTS)/6_final.gds $(HANDOFF)/psc_beam.gds
	$(HANDOFF_ENV) VIEW_STEP=netlist VIEW_DB=$(RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF) \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/netlist.log $(PROJECT_ROOT)/flow/common/views.tcl
	for corner in slow typical fast; do \
	  $(HANDOFF_ENV) ABSTRACT_DB=$(RESULTS)/6_final.odb ABSTRACT_SPEF=$(HANDOFF)/psc_beam_$$corner.spef \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(HANDOFF) \
	    $(OPENROAD) -log $(HANDOFF_LOGS)/liberty_$$corner.log $(CURDIR)/abstract.tcl || exit 1; \
	done
	for mode in func shift; do \
	  $(HANDOFF_ENV) VIEW_STEP=sdc VIEW_MODE=$$mode VIEW_DB=$(RESULTS)/6_final.odb \
	    VIEW_SPEF=$(HANDOFF)/psc_beam_slow.spef VIEW_DIR=$(HANDOFF) \
	    $(OPENROAD) -log $(HANDOFF_LOGS)/sdc_$$mode.log $(PROJECT_ROOT)/flow/common/views.tcl || exit 1; \
	done

# Floorplan and scan targets on the placed partition
# On the routed database: make check CHECK_DB=.../6_final.odb CHECK_ROUTED=1
CHECK_DB ?= $(RESULTS)/3_place.odb
CHECK_ROUTED ?= 0
check:
	mkdir -p $(LOGS)
	$(FLOW_ENV) CHECK_DB=$(CHECK_DB) CHECK_ROUTED=$(CHECK_ROUTED) CHECK_PATCH=$(CHECK_PATCH) \
	  $(OPENROAD) -log $(LOGS)/floorplan_check.log $(PROJECT_ROOT)/scripts/floorplan_check.tcl

# Constraint, placement and supply checks in one mode (flow, func or shift)
CHECK_MODE ?= func
ci_checks:
	mkdir -p $(LOGS)
	$(FLOW_ENV) CHECK_DB=$(RESULTS)/3_place.odb CHECK_MODE=$(CHECK_MODE) \
	  $(OPENROAD) -log $(LOGS)/ci_checks_$(CHECK_MODE).log $(PROJECT_ROOT)/scripts/beam_ci_checks.tcl

# Picture of the placed partition
image:
	mkdir -p $(LOGS)
	$(FLOW_ENV) IMAGE_DB=$(RESULTS)/3_place.odb IMAGE_BOXES=$(OBJECTS)/3_place.boxes \
	  $(OPENROAD) -log $(LOGS)/image.log $(PROJECT_ROOT)/scripts/beam_image.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(PROJECT_ROOT)/scripts/beam_image.py \
	  -rd boxes=$(OBJECTS)/3_place.boxes -rd out=$(WORK_HOME)/psc_beam_placed.png

# The partition through global placement, with the flow's own checks
ci:
	$(PROJECT_ROOT)/scripts/beam_ci.sh
