# Information only, sourced as FLAT_CASE by scripts/flat_timing.tcl: the
# arrivals of core_clk (func) or scan_clk (shift) over every sink, flat
# through all partition copies, at the session's corner, without the OCV
# derates. flat_timing.tcl judges the clocks at the slow corner only; this
# reads the other corner. Writes FLAT_OUT/<corner>_<mode>_clock_spread.txt
# and ends the session.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set clock_name [expr {$::env(FLAT_MODE) eq "func" ? "core_clk" : "scan_clk"}]
set sinks [all_registers -clock [get_clocks $clock_name] -clock_pins]
if {![llength $sinks]} {
  error "clock_spread: no sink of $clock_name"
}
set flop_early 1e9
set flop_late -1e9
set macro_arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *_ASAP7_75t_* $cell]} {
    set flop_early [expr {min($flop_early, $arrival)}]
    set flop_late [expr {max($flop_late, $arrival)}]
  } else {
    lappend macro_arrivals $arrival
  }
}
set arrivals [concat $macro_arrivals [list $flop_early $flop_late]]
set latest [tcl::mathfunc::max {*}$arrivals]
set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
set offsets [lmap arrival [lsort -real $macro_arrivals] {format %+.1f [expr {$arrival - $flop_early}]}]
set stream [open $::env(FLAT_OUT)/$::env(FLAT_CORNER)_$::env(FLAT_MODE)_clock_spread.txt w]
puts $stream [format "%s %s %s: %d sinks, insertion %.1f ps, every sink %.1f ps, flip-flops %.1f ps, macro offsets %s ps" \
  $::env(FLAT_CORNER) $::env(FLAT_MODE) $clock_name [llength $sinks] $latest $spread \
  [expr {$flop_late - $flop_early}] [join $offsets ", "]]
close $stream
exit
