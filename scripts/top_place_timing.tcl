# Timing of the placed top in func at the slow corner, from the partition's views
# Usage: TOP_ODB=FILE BEAM_VIEWS=DIR openroad -exit -no_init scripts/top_place_timing.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
set views $::env(BEAM_VIEWS)

define_corners slow
foreach library [concat \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] \
    [list $views/psc_beam_slow.lib $platform/lib/NLDM/fakeram_256x64.lib]] {
  read_liberty -corner slow $library
}
read_db $::env(TOP_ODB)

set ::MODE func
read_sdc $root/constraints/psc_top.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 10
