# View side of scripts/partition_inputs.tcl with a trial case sourced after
# the parasitics and before the constraints (VIEW_TRIAL_CASE, may be empty)
rename read_sdc ::view_trial_read_sdc
proc read_sdc {args} {
  if {[info exists ::env(VIEW_TRIAL_CASE)] && $::env(VIEW_TRIAL_CASE) ne ""} {
    source $::env(VIEW_TRIAL_CASE)
  }
  uplevel 1 [list ::view_trial_read_sdc {*}$args]
}
source [file join [file dirname [info script]] .. partition_inputs.tcl]
