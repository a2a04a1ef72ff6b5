# Abstract of the partition for the top: a Liberty view at one corner, and the LEF
#
# One corner is loaded per session, because with several loaded every view gets
# the slow corner's clock-to-output. The SDC is read without its port drivers,
# which write_timing_model would count into every arc, and in the flow's merged
# view, so that the model has the scan_clk arcs as well as the functional ones.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set view_corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ABSTRACT_DB)
set ::views_without_drivers 1
read_sdc $::env(SDC_FILE)

# Parasitics
# The routed database comes with the flow's extracted SPEF; the clock tree
# database, which lets the top start before the partition is routed, only
# with placement estimates.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  report_parasitic_annotation
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Clock pins carry the partition's own insertion delay, which the top's tree
# balances against.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The clock pins at the edges that the top delivers (VIEW_CLOCK_EDGES_<corner>
# in config.mk), so that the partition's own tree is counted as in flat timing
set clock_edges $::env(VIEW_CLOCK_EDGES_$view_corner)
foreach {port edge} $clock_edges {
  set_input_transition $edge [get_ports $port]
}
if {[llength $clock_edges] != 2 * [llength [all_clocks]]} {
  error "abstract: [llength [all_clocks]] clocks and [expr {[llength $clock_edges] / 2}] clock edges ($clock_edges)"
}

# Check values as tables over the input edge, with the SDC's derates, and the
# limit on every data input (flow/common/timing_model.tcl)
source $::env(PROJECT_FLOW_COMMON)/timing_model.tcl
write_view_model psc_beam $view_corner $::env(ABSTRACT_DIR)/psc_beam_$view_corner.lib \
  $::env(VIEW_INPUT_TRANSITION)

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/psc_beam.lef
}
