# Spectrum ECO on release 1.1's partition, from the project's root:
# make -C eco/spectrum all (after make eco-synth)

PROJECT_ROOT := $(realpath $(CURDIR)/../..)
FLOW_HOME ?= /opt/orfs/flow
BEAM_FLOW = $(PROJECT_ROOT)/flow/psc_beam
WORK_HOME ?= $(PROJECT_ROOT)/build/beam_flow
ECO_WORK = $(PROJECT_ROOT)/build/eco/spectrum
CPUS ?= 0-5

include $(PROJECT_ROOT)/flow/common/asap7.mk

RELEASE = $(WORK_HOME)/results/asap7/psc_beam/base
ROUTED = $(WORK_HOME)/results/asap7/psc_beam/spectrum_route
REPAIRED = $(WORK_HOME)/results/asap7/psc_beam/spectrum_repair
FINAL = $(WORK_HOME)/results/asap7/psc_beam/spectrum
LOGS = $(WORK_HOME)/logs/asap7/psc_beam
OBJECTS = $(WORK_HOME)/objects/asap7/psc_beam/base
PATCHED_NETLIST = $(ECO_WORK)/synth/results/asap7/psc_beam/base/1_2_yosys.v
STAGE = $(ECO_WORK)/stage
VIEWS = $(ECO_WORK)/views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(BEAM_FLOW)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=6 \
  DONT_USE_CELLS="$(ASAP7_DONT_USE)"
FLOW_ENV = $(ORFS) vars >/dev/null && cd $(FLOW_HOME) && . $(OBJECTS)/vars.sh &&
OPENROAD = taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads 6

.PHONY: all cones place routed fix views top

all: compare top

# Changed and new registers, by function, and their cones
cones: $(STAGE)/cones.tcl
$(STAGE)/cones.tcl: $(PATCHED_NETLIST) $(RELEASE)/1_2_yosys.v $(CURDIR)/cones.py
	mkdir -p $(STAGE)
	python3 $(CURDIR)/cones.py --release $(RELEASE)/1_2_yosys.v --patched $(PATCHED_NETLIST) \
	  --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_DF*.lef) \
	  --liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib.gz) \
	  --tcl $@.tmp --report $(STAGE)/cones.rpt
	mv $@.tmp $@

# Edits, placement and repair of the new cells, incremental route; then the
# flow's fill, final report (extraction) and GDS of that variant
place: $(ROUTED)/6_final.odb
$(ROUTED)/6_final.odb: $(STAGE)/cones.tcl $(RELEASE)/6_final.odb $(CURDIR)/stage.tcl
	mkdir -p $(ROUTED) $(LOGS)/spectrum_route
	$(FLOW_ENV) RESULTS_DIR=$(RELEASE) SPECTRUM_CONES=$(STAGE)/cones.tcl SPECTRUM_OUT=$(ROUTED) \
	  SPECTRUM_REPORT=$(STAGE)/stage.rpt \
	  $(OPENROAD) -log $(LOGS)/spectrum_route/stage.log $(CURDIR)/stage.tcl
	test -s $(ROUTED)/5_route.odb
	$(ORFS) FLOW_VARIANT=spectrum_route do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The new cells repaired again on their extracted nets
routed: $(REPAIRED)/6_final.odb
$(REPAIRED)/6_final.odb: $(ROUTED)/6_final.odb $(CURDIR)/routed.tcl
	mkdir -p $(REPAIRED) $(LOGS)/spectrum_repair
	$(FLOW_ENV) RESULTS_DIR=$(ROUTED) SPECTRUM_FROM=$(ROUTED) SPECTRUM_OUT=$(REPAIRED) \
	  SPECTRUM_REPORT=$(STAGE)/routed.rpt \
	  $(OPENROAD) -log $(LOGS)/spectrum_repair/routed.log $(CURDIR)/routed.tcl
	test -s $(REPAIRED)/5_route.odb
	$(ORFS) FLOW_VARIANT=spectrum_repair do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The last setup misses fixed on the extracted, routed database: Vt swaps
# on the failing paths, and buffers behind new cells with slow edges
fix: $(FINAL)/6_final.odb
$(FINAL)/6_final.odb: $(REPAIRED)/6_final.odb $(CURDIR)/fix.tcl
	mkdir -p $(FINAL) $(LOGS)/spectrum
	$(FLOW_ENV) RESULTS_DIR=$(REPAIRED) SPECTRUM_FROM=$(REPAIRED) SPECTRUM_OUT=$(FINAL) \
	  SPECTRUM_REPORT=$(STAGE)/fix.rpt \
	  $(OPENROAD) -log $(LOGS)/spectrum/fix.log $(CURDIR)/fix.tcl
	test -s $(FINAL)/5_route.odb
	$(ORFS) FLOW_VARIANT=spectrum do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Timing views and LEF of the ECO partition, one corner a session, with the
# same script and clock edges as release 1.1's. The top is not edited, so it
# keeps the LEF that it was placed and routed with: the ECO's own abstract
# (psc_beam_abstract.lef) must have the same outline and pins
# (lef_check.py), and release 1.1's LEF goes on as psc_beam.lef.
views: $(VIEWS)/psc_beam_slow.lib $(VIEWS)/psc_beam_typical.lib $(VIEWS)/psc_beam_fast.lib $(VIEWS)/lef_check.txt

$(VIEWS)/psc_beam_%.lib: $(FINAL)/6_final.odb $(BEAM_FLOW)/abstract.tcl
	mkdir -p $(VIEWS)
	$(FLOW_ENV) ABSTRACT_DB=$(FINAL)/6_final.odb ABSTRACT_SPEF=$(FINAL)/6_final.spef ABSTRACT_CORNER=$* ABSTRACT_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/spectrum/abstract_$*.log $(BEAM_FLOW)/abstract.tcl
	if [ $* = slow ]; then mv $(VIEWS)/psc_beam.lef $(VIEWS)/psc_beam_abstract.lef; fi

$(VIEWS)/lef_check.txt: $(VIEWS)/psc_beam_slow.lib $(CURDIR)/lef_check.py
	python3 $(CURDIR)/lef_check.py $(WORK_HOME)/views/psc_beam.lef $(VIEWS)/psc_beam_abstract.lef > $@.tmp || { cat $@.tmp; exit 1; }
	cp $(WORK_HOME)/views/psc_beam.lef $(VIEWS)/psc_beam.lef
	mv $@.tmp $@
	tail -n 1 $@

# The LEF check on an abstract with one pin renamed
# (tests/cases/spectrum_renamed_pin.sed): it must fail and name the pin
.PHONY: lef-check-fault
lef-check-fault:
	mkdir -p $(STAGE)/fault
	sed -f $(PROJECT_ROOT)/tests/cases/spectrum_renamed_pin.sed $(WORK_HOME)/views/psc_beam.lef > $(STAGE)/fault/renamed_pin.lef
	if python3 $(CURDIR)/lef_check.py $(WORK_HOME)/views/psc_beam.lef $(STAGE)/fault/renamed_pin.lef > $(STAGE)/fault/lef_check.txt; then \
	  echo "lef-check-fault: the renamed pin passed"; exit 1; fi
	grep "FAIL, outside OBS: 'PIN reg_addr\[4\]' against 'PIN reg_addr\[9\]'" $(STAGE)/fault/lef_check.txt

# The partition's boundary against release 1.1's view: the top's slack at
# every partition pin, on release 1.1's signed-off top, bounds how much worse
# the ECO view may be there (view_compare.py)
MARGINS = $(ECO_WORK)/margins
MARGIN_FILES = $(MARGINS)/func_slow.txt $(MARGINS)/shift_slow.txt $(MARGINS)/func_fast.txt $(MARGINS)/shift_fast.txt
.PHONY: margins compare
margins: $(MARGIN_FILES)

$(MARGINS)/%.txt: $(CURDIR)/top_margins.tcl
	mkdir -p $(MARGINS)
	cd $(PROJECT_ROOT) && MARGIN_MODE=$(word 1,$(subst _, ,$*)) MARGIN_CORNER=$(word 2,$(subst _, ,$*)) MARGIN_OUT=$@.tmp \
	  timeout 1200 taskset -c $(CPUS) openroad -threads 4 -no_init -no_splash -exit $(CURDIR)/top_margins.tcl > $(MARGINS)/$*.log 2>&1
	mv $@.tmp $@

compare: $(MARGIN_FILES) views
	python3 $(CURDIR)/view_compare.py --reference $(WORK_HOME)/views --eco $(VIEWS) \
	  --margins $(MARGIN_FILES) --typical --report $(ECO_WORK)/view_compare.rpt

# The top's database is release 1.1's, unchanged. Its GDS is merged again
# with the ECO partition's GDS, by the flow's own step.
TOP_WORK = $(PROJECT_ROOT)/build/top_flow
TOP_RELEASE = $(TOP_WORK)/results/asap7/psc_top/eco
TOP_FINAL = $(TOP_WORK)/results/asap7/psc_top/spectrum
TOP_ORFS = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/psc_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=5 \
  DONT_USE_CELLS="$(ASAP7_DONT_USE)" BEAM_VIEWS=$(VIEWS) BEAM_GDS=$(FINAL)/6_final.gds

top: $(TOP_FINAL)/6_final.gds
$(TOP_FINAL)/6_final.gds: $(FINAL)/6_final.odb $(VIEWS)/psc_beam_slow.lib $(TOP_RELEASE)/6_final.odb
	rm -rf $(TOP_FINAL)
	mkdir -p $(TOP_FINAL) $(TOP_WORK)/logs/asap7/psc_top/spectrum
	cp $(addprefix $(TOP_RELEASE)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef) $(TOP_FINAL)/
	$(TOP_ORFS) FLOW_VARIANT=spectrum do-gds

# The [frozen] table of the partition's ECO configuration lists the cells
# that the stage removed. It is committed, and a rebuild must give it again.
FROZEN = $(PROJECT_ROOT)/signoff/psc_beam_spectrum.frozen.toml
.PHONY: frozen frozen-check
frozen: $(FINAL)/6_final.odb
	python3 $(CURDIR)/frozen.py --cones $(STAGE)/cones.tcl --removed $(FINAL)/removed_cells.txt --out $(FROZEN)

frozen-check: $(FINAL)/6_final.odb
	python3 $(CURDIR)/frozen.py --cones $(STAGE)/cones.tcl --removed $(FINAL)/removed_cells.txt --out $(STAGE)/frozen.toml
	@diff $(STAGE)/frozen.toml $(FROZEN) || { echo "frozen-check: the stage removed other cells than $(FROZEN) lists"; exit 1; }

# The register-name check on a patched netlist with one register renamed
# (tests/cases/spectrum_renamed_register.sed): it must stop and name it
.PHONY: register-check-fault
register-check-fault:
	mkdir -p $(STAGE)/fault
	sed -f $(PROJECT_ROOT)/tests/cases/spectrum_renamed_register.sed $(PATCHED_NETLIST) > $(STAGE)/fault/renamed.v
	! grep -q 'rounded_valid\$$_SDFF_PN0_ ' $(STAGE)/fault/renamed.v
	if python3 $(CURDIR)/cones.py --release $(RELEASE)/1_2_yosys.v --patched $(STAGE)/fault/renamed.v \
	  --lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_DF*.lef) \
	  --liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib.gz) \
	  --tcl $(STAGE)/fault/cones.tcl --report $(STAGE)/fault/cones.rpt 2> $(STAGE)/fault/cones.err; then \
	  echo "register-check-fault: the renamed register was not found"; exit 1; fi
	grep 'release 1.1 register u_precoder.rounded_valid\$$_SDFF_PN0_ is missing' $(STAGE)/fault/cones.err

# The view comparison on a deliberately worse view
# (tests/cases/spectrum_worse_view.py): it must fail on both pins; and on a
# view with one pin's setup 25 ps later and its capacitance 6 fF larger
# (12.4 ps), each within that pin's 35.0 ps margin alone but not together
.PHONY: view-compare-fault
view-compare-fault: $(MARGIN_FILES)
	mkdir -p $(STAGE)/fault
	python3 $(PROJECT_ROOT)/tests/cases/spectrum_worse_view.py --source $(WORK_HOME)/views --out $(STAGE)/fault/worse_views
	if python3 $(CURDIR)/view_compare.py --reference $(WORK_HOME)/views --eco $(STAGE)/fault/worse_views \
	  --margins $(MARGIN_FILES) --report $(STAGE)/fault/worse_views.rpt; then \
	  echo "view-compare-fault: the worse view passed"; exit 1; fi
	grep '^FAIL slow reg_addr\[4\] func setup' $(STAGE)/fault/worse_views.rpt
	grep '^FAIL slow reg_wdata\[16\]: capacitance grows by 20.0000 fF' $(STAGE)/fault/worse_views.rpt
	python3 $(PROJECT_ROOT)/tests/cases/spectrum_worse_view.py --source $(WORK_HOME)/views --out $(STAGE)/fault/summed_views \
	  --setup-pin 'reg_addr[5]' --setup-ps 25 --capacitance-pin 'reg_addr[5]' --capacitance-ff 6
	if python3 $(CURDIR)/view_compare.py --reference $(WORK_HOME)/views --eco $(STAGE)/fault/summed_views \
	  --margins $(MARGIN_FILES) --report $(STAGE)/fault/summed_views.rpt; then \
	  echo "view-compare-fault: the summed change passed"; exit 1; fi
	grep -c '^FAIL' $(STAGE)/fault/summed_views.rpt | grep -qx 1
	grep '^FAIL slow reg_addr\[5\] func setup: worst change +25.00 ps .* and capacitance growth 12.42 ps together exceed' \
	  $(STAGE)/fault/summed_views.rpt
