# Beam partition psc_beam

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BEAM_FLOW := $(PROJECT_ROOT)/flow/psc_beam

include $(PROJECT_ROOT)/flow/common/asap7.mk

export DESIGN_NAME = psc_beam
export DESIGN_NICKNAME = psc_beam

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/beam/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/psc_beam.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Floorplan
# The die is a horizontal stripe of a fixed height whose width follows from the
# synthesized cell area at the starting utilization. 88 rows (84 in the core
# and two margin rows at each end) make it short and wide enough that the top's
# band narrows to its contents and the die meets its outline (doc/plan.rst,
# 'Sizes'); the 380 east-edge pins still fit on every other M4 and M6 track.
export STRIPE_HEIGHT = 23.76
export STRIPE_UTILIZATION = 58
export PRE_FLOORPLAN_TCL = $(BEAM_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(BEAM_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_swap.tcl
export PDN_TCL = $(BEAM_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl
export SCAN_CHAIN_LENGTH = 300
export SCAN_DOMAINS = lane_rclk core_clk
export POST_DETAIL_PLACE_TCL = $(BEAM_FLOW)/post_place.tcl
# The placement's repair left data nets of up to 107 loads, and on one of
# 89 (a register port decode) a gate took 161 ps behind the routed net's slow
# edge; split at 32 loads and repaired to 25 ps of setup, the partition came
# out at +12.0 ps at sign-off, against -7.2 ps (beam-route-8, beam-route-9)
export BEAM_MAX_FANOUT = 32

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BEAM_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export TIMING_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 25

# Repair against 80% of the slew and capacitance limits, because routed wires
# came out longer than the placement estimate (361 ps against 320 on a
# coefficient register's output)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
# Nets that the router took longer than estimated are repaired once routed,
# and the last setup misses by Vt swaps once filled
export POST_DETAIL_ROUTE_TCL = $(BEAM_FLOW)/route_repair.tcl
export PRE_FINAL_REPORT_TCL = $(BEAM_FLOW)/setup_swap.tcl

# Reports
# Figures come from the project's own checks; the flow's per-stage metrics cost
# about half a minute a stage.
export SKIP_REPORT_METRICS = 1

# Timing views
# beam_index is tied off at the top and never switches, so its pins carry no
# transition limit in the views (flow/common/timing_model.tcl); the top's tie
# nets read up to 422 ps there (top-route-3).
export VIEW_STATIC_INPUTS = beam_index*
# The edges (ps) that the top's clock tree delivers at the partition's clock
# pins at each corner, at which the views are written
# (flow/psc_beam/abstract.tcl): the worst of the eight copies, max of rise
# and fall, as scripts/clock_pin_edges.tcl reads them on the routed top
# (make clock-edges). Read on top-route-8's routed base, the top of release
# 2.0 (runs/top_route_8.rst); its partition views had been written at
# top-route-7's 23.3, 88.7 and 24.4 ps at the slow corner.
export VIEW_CLOCK_EDGES_slow = core_clk 20.3 scan_clk 83.4 lane_rclk 20.6
export VIEW_CLOCK_EDGES_typical = core_clk 14.2 scan_clk 56.0 lane_rclk 13.9
export VIEW_CLOCK_EDGES_fast = core_clk 11.1 scan_clk 41.6 lane_rclk 10.6
