# The partition's post-placement step: the clock entry at the pins
# (clock_ports.tcl), the fanout limit, then the shared step
source [file join [file dirname [info script]] clock_ports.tcl]

# Data nets of more than BEAM_MAX_FANOUT loads are split by the repair before
# the setup repair sees them. The placement's repair left buffers with up to
# 107 loads, and on one of them (89 loads, 68 fF) a register port decode gate
# took 161 ps behind the net's slow edge at sign-off (beam-route-8).
if {[info exists ::env(BEAM_MAX_FANOUT)] && $::env(BEAM_MAX_FANOUT) ne ""} {
  set_max_fanout $::env(BEAM_MAX_FANOUT) [current_design]
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

source [file join [file dirname [info script]] .. common post_place.tcl]
