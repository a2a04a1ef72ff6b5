# Port budgets against the built tree, chains in clock order, then the
# timing repair that the stage skipped
#
# The SDC's port delays count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the stage's own repair (run
# against ideal-clock budgets) is skipped and redone here.

set ::clock_tree_built 1
source $::env(TIMING_SDC)

source [file join $::env(PROJECT_FLOW_COMMON) .. .. scripts scan_reorder.tcl]

estimate_parasitics -placement
set repair_args {}
if {[info exists ::env(REPAIR_MAX_BUFFER_PERCENT)]} {
  set repair_args [list -max_buffer_percent $::env(REPAIR_MAX_BUFFER_PERCENT)]
}
repair_timing_helper -setup {*}$repair_args

# Hold delay from the kit's HB4 hold cell: about three times the delay of
# the BUFx2 that the repair takes otherwise, in two fifths more area, so the
# long pads at the lane inputs take a third of the cells. The cell stays out
# of every other repair, where a slow buffer would only cost setup.
set hold_cells [get_lib_cells */HB4xp67_ASAP7_75t_*]
if {![llength $hold_cells]} {
  error "post_cts: no HB4xp67 cell in the libraries"
}
unset_dont_use $hold_cells
repair_timing_helper -hold {*}$repair_args
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect
