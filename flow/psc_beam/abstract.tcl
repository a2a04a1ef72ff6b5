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
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The view is written from the clock tree database, so its clock pins carry
# the partition's own insertion delay, which the top balances against. The top
# adds its own insertion delay up to the partition's clock pins.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name psc_beam_$view_corner -cell_name psc_beam \
  $::env(ABSTRACT_DIR)/psc_beam_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/psc_beam.lef
}
