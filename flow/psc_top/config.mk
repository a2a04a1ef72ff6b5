# OpenROAD-flow-scripts configuration of the top, psc_top

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_HOME)/flow/psc_top

include $(PROJECT_HOME)/flow/common/asap7.mk

export DESIGN_NAME = psc_top
export DESIGN_NICKNAME = psc_top

# Partition abstract and SRAM views
export BEAM_VIEWS ?= $(PROJECT_HOME)/build/beam_flow/views
export BEAM_GDS ?= $(PROJECT_HOME)/build/beam_flow/results/asap7/psc_beam/base/6_final.gds
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(BEAM_VIEWS)/psc_beam.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(BEAM_VIEWS)/psc_beam_slow.lib $(SRAM_LIB)
export ADDITIONAL_GDS = $(BEAM_GDS)

# Corners
# The SRAM has a typical view only, so it is read at both corners.
export SLOW_LIB_FILES += $(BEAM_VIEWS)/psc_beam_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES += $(BEAM_VIEWS)/psc_beam_fast.lib $(SRAM_LIB)
export TYPICAL_LIB_FILES += $(BEAM_VIEWS)/psc_beam_typical.lib $(SRAM_LIB)

# Constraints
# The flow reads the flow mode of the SDC. TIMING_SDC keeps its path for the
# hook after the clock tree, where SDC_FILE is no longer set.
export SDC_FILE = $(PROJECT_HOME)/constraints/psc_top.sdc
export TIMING_SDC = $(SDC_FILE)
export MODE = flow

# Synthesis
# psc_beam is not read as RTL: the slang front end takes it from the
# partition's Liberty as a black box.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/top/*.sv)) \
  $(sort $(wildcard $(PROJECT_HOME)/rtl/common/*.sv))
export ABC_CLOCK_PERIOD_IN_PS = 909

# Floorplan
export TOP_UTILIZATION = 52
export DIE_ASPECT_RATIO = 1.2
# The specification's limit on the channels between partitions. The stack
# itself uses the smallest channel that the keep-outs and the 0.192 um origin
# step allow (die.tcl), since no signal crosses a channel.
export PARTITION_CHANNEL_MAX = 12
export LANE_STRIP_WIDTH = 3.24
export MACRO_KEEPOUT = 0.54
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_X = $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEPOUT)
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/scripts/scan_swap.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export PLACE_DENSITY = 0.62

# Repair margins
# top-route-1 repaired to 0 ps of setup and to the Liberty slew limit, and
# sign-off read -4.8 ps of setup and 83 slew pins over 320 ps on the routed
# long band nets, which the placement estimate had inside the limit. The
# margins are the partition's (beam-route-2), which signed off with them.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Own scan chains
# scan_in and scan_out [127:0] belong to the partitions, so the top's own
# flops are stitched onto [135:128] only.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export SCAN_CHAIN_LENGTH = 300
export SCAN_DOMAINS = core_clk pclk
export SCAN_PORT_FIRST = 128
export SCAN_PORT_LAST = 135

# The output registers have only the port budget to spare, so their scan hops
# of more than 4 um and every scan output port get a buffer beside the
# driving flop (scripts/scan_reorder.tcl).
export SCAN_HOP_BUFFER_UM = 4

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl

# The SRAMs' 50 ps input hold takes a few buffers on each of about 900 data,
# address and control pins, and the partitions' outputs and the shift paths
# take more, far beyond the repair's default cap of 20% of the instances
# (top-cts-2).
export REPAIR_MAX_BUFFER_PERCENT = 100

# Routing
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
