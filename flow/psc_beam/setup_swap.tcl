# Last setup misses of the routed partition, fixed by Vt swaps
#
# beam-route-6 met the flow's 15 ps setup margin at global route, and
# sign-off read -3.2 ps on the register port (reg_addr[3] to reg_rdata[5]),
# through a decode net of 89 loads that the router took longer than its
# estimate. Once filled, the partition is extracted and timed in a session of
# its own (setup_swap_session.tcl), with the project's SDC read afresh, so
# that the port budgets count from the mean arrival of the routed tree, as
# sign-off counts them. That session picks the Vt swaps, and this one makes
# them. A swap keeps the cell's footprint, pins and wires, so nothing is
# placed or routed again. The resizer's own Vt swaps on a routed copy took
# the wires off 32 nets (beam-route-7).
#
# Sourced by the final report stage before it writes the database and
# extracts it (PRE_FINAL_REPORT_TCL).

set ss_block [ord::get_db_block]
set ss_copy $::env(RESULTS_DIR)/6_1_setup_swap.odb
set ss_list $::env(RESULTS_DIR)/6_1_setup_swap.txt
file delete $ss_list
write_db $ss_copy
exec env SWAP_DB=$ss_copy SWAP_LIST=$ss_list \
  openroad -no_init -no_splash -exit [file join [file dirname [info script]] setup_swap_session.tcl] \
  >@ stdout 2>@ stderr
if {![file exists $ss_list]} {
  error "setup_swap: the timing session wrote no list of swaps"
}

set stream [open $ss_list]
set ss_count 0
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$ss_block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "setup_swap: no cell $name or master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "setup_swap: $name does not take $master_name"
  }
  incr ss_count
}
close $stream
puts "setup_swap: $ss_count cells swapped to a faster Vt"
file delete $ss_copy
