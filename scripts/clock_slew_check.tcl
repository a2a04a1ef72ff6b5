# Slew at every pin of the clock trees of a routed level, one corner and mode a session
# Usage: openroad -exit -no_init scripts/clock_slew_check.tcl with SLEW_LEVEL
# (psc_beam, psc_top), SLEW_DB, SLEW_SPEF, SLEW_CORNER (slow, typical, fast),
# SLEW_MODE (func, shift), SLEW_OUT (summary file), and for the top
# SLEW_VIEWS (the partition's views); SLEW_CASE optionally names a Tcl file
# sourced after the constraints (the failing case under tests/cases).
# scripts/clock_slew_check.sh runs every corner and mode of both levels.

set platform /opt/orfs/flow/platforms/asap7
set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set ::MODE $::env(SLEW_MODE)
set summary [open $::env(SLEW_OUT) w]

# Limits: the kit's 320 ps on every pin, and sign-off's 60 ps at the
# typical corner on the clock pins of registers and macros
set tree_limit 320.0
set sink_limit 60.0

set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib$suffix
  }
}
if {$level eq "psc_top"} {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(SLEW_VIEWS)/psc_beam_$corner.lib
}
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $level.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(SLEW_CASE)] && $::env(SLEW_CASE) ne ""} {
  puts "clock_slew_check: applying $::env(SLEW_CASE)"
  source $::env(SLEW_CASE)
}

# Every pin on a net that the tree builder or the flow's clock steps made,
# and on the clock ports' own nets
set tree_pins 0
set sink_pins 0
set worst_tree {0 -}
set worst_sink {0 -}
set over {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0} continue
    set name [get_full_name $pin]
    set is_sink 0
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      set is_sink [expr {([$master isSequential] || [$master isBlock]) && ![string match ICG* [$master getName]]}]
    }
    incr tree_pins
    if {$slew > [lindex $worst_tree 0]} {
      set worst_tree [list $slew $name]
    }
    if {$slew > $tree_limit} {
      lappend over [format "%s %.1f ps" $name $slew]
    }
    if {$is_sink} {
      incr sink_pins
      if {$slew > [lindex $worst_sink 0]} {
        set worst_sink [list $slew $name]
      }
      if {$corner eq "typical" && $slew > $sink_limit} {
        lappend over [format "%s %.1f ps (clock pin)" $name $slew]
      }
    }
  }
}

set verdict [expr {$tree_pins && ![llength $over] ? "PASS" : "FAIL"}]
puts $summary [format "%s %s %s %s: %d pins on clock nets, worst %.1f ps at %s; %d clock pins, worst %.1f ps at %s; %d over" \
  $verdict $level $corner $::MODE $tree_pins {*}$worst_tree $sink_pins {*}$worst_sink [llength $over]]
foreach line [lrange $over 0 19] {
  puts $summary "  over: $line"
}
puts $summary END
close $summary
