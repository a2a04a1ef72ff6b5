# Top flow: OpenROAD-flow-scripts stages of psc_top on the partition's views

PROJECT_ROOT := $(realpath $(CURDIR)/../..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(PROJECT_ROOT)/build/top_flow
CPUS ?= 6-10
OPENROAD ?= openroad

include $(PROJECT_ROOT)/flow/common/asap7.mk

RESULTS = $(WORK_HOME)/results/asap7/psc_top/base

ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=5 \
  DONT_USE_CELLS="$(ASAP7_DONT_USE)"

.PHONY: synth floorplan place cts grt route final check image

synth floorplan place cts grt route final:
	$(ORFS) $@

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
