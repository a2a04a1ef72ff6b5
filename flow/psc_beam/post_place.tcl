# The partition's post-placement step: the clock entry at the pins
# (clock_ports.tcl), then the shared step
source [file join [file dirname [info script]] clock_ports.tcl]
source [file join [file dirname [info script]] .. common post_place.tcl]
