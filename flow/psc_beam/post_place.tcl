# The partition's post-placement step: with BEAM_CLOCK_PORT_BUFFER=1, a
# buffer beside the core_clk pin first (clock_ports.tcl, the views-2 trial),
# then the shared step
if {[info exists ::env(BEAM_CLOCK_PORT_BUFFER)] && $::env(BEAM_CLOCK_PORT_BUFFER)} {
  source [file join [file dirname [info script]] clock_ports.tcl]
}
source [file join [file dirname [info script]] .. common post_place.tcl]
