# Checks on a routed variant of the top, with its own extracted parasitics
#
# Reads RESULTS_DIR's 6_final.odb and 6_final.spef at both corners. Writes
# the slew and capacitance pins over their limits and the uc_sync capture
# register's clock against the core port reference to ECO_CHECK_REPORT. With
# ECO_CHECK_STRICT=1 (an ECO round), any pin over its slew limit fails.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
set report [open $::env(ECO_CHECK_REPORT) w]

# Electrical limits
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts $report "$slew_pins slew and $cap_pins capacitance pins over their limits"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(ECO_CHECK_REPORT).limits

# uc_sync capture register against the core port reference
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set sync_cells [get_fanout -from [get_ports uc_sync] -flat -endpoints_only -only_cells]
if {[llength $sync_cells] != 1} {
  error "eco_check: [llength $sync_cells] registers sample uc_sync, one expected"
}
set sync_pin [get_pins -of_objects [lindex $sync_cells 0] -filter "name == CLK"]
foreach clock {core_clk scan_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  foreach corner {slow fast} {
    set times {}
    foreach pin [list $sync_pin $reference] {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend times [sta::time_sta_ui [dict get $found $clock $corner]]
    }
    lassign $times sync_time reference_time
    puts $report [format "uc_sync capture %s: %s %.1f ps, reference %s %.1f ps, offset %+.1f ps (%s)" \
      [get_full_name $sync_pin] $clock $sync_time [get_full_name $reference] $reference_time \
      [expr {$sync_time - $reference_time}] $corner]
  }
}
close $report
puts [exec cat $::env(ECO_CHECK_REPORT)]

if {[info exists ::env(ECO_CHECK_STRICT)] && $::env(ECO_CHECK_STRICT) && $slew_pins > 0} {
  error "eco_check: $slew_pins pins over their slew limit after the round"
}
