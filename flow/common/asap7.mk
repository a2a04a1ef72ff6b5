# ASAP7 settings shared by the partition and the top

export PLATFORM = asap7

# Synthesis
# The flow's default corner is the fast one, so synthesis is pointed at the
# slow libraries. The stock adder map (FAx1, HAxp5) and ABC inside Yosys's own
# script give multipliers that miss 909 ps, so both are left out and the flow's
# ABC maps with its delay script instead.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so this list goes on make's command line.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Routing
export MIN_ROUTING_LAYER = M2

# Timing views for the level above (flow/common/timing_model.tcl)
# Each data input of a view carries this transition limit (ps), at which its
# setup values are written. At the top's 20% slew margin the repair holds the
# partition inputs to 80 ps.
export PROJECT_FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export VIEW_INPUT_TRANSITION = 100
