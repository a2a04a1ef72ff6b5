# The top's worst slack through each pin of psc_beam, one mode and corner a session
# Usage: openroad -threads 4 -no_init -no_splash -exit eco/spectrum/top_margins.tcl,
# with MARGIN_MODE (func, shift), MARGIN_CORNER (slow, fast) and MARGIN_OUT.

set root [file normalize [file join [file dirname [info script]] ../..]]
set platform /opt/orfs/flow/platforms/asap7
set mode $::env(MARGIN_MODE)
set corner $::env(MARGIN_CORNER)
set out $::env(MARGIN_OUT)
if {$mode ni {func shift}} {
  error "top_margins: unknown mode $mode"
}
if {$corner ni {slow fast}} {
  error "top_margins: unknown corner $corner"
}

# Release 1.1 inputs
set netlist $root/build/signoff/psc_top/layout/final.v
if {![file exists $netlist]} {
  set netlist [lindex [lsort [glob -nocomplain $root/build/top_flow/results/asap7/psc_top/eco/6_final.v \
    $root/build/top_flow/results/asap7/psc_top/eco/*/6_final.v]] 0]
}
set tag [dict get {slow SS fast FF} $corner]
set spef $root/build/signoff/psc_top/parasitics/$tag.spef
set view $root/build/beam_flow/views/psc_beam_$corner.lib
set beam_lef $root/build/beam_flow/views/psc_beam.lef
foreach file [list $netlist $spef $view $beam_lef] {
  if {$file eq "" || ![file exists $file]} {
    error "top_margins: missing input [expr {$file eq "" ? "psc_top netlist" : $file}]"
  }
}

# Technology and masters
# OpenROAD links only against LEF masters, so the LEFs come first.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $beam_lef

# Libraries
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $view

# Netlist and parasitics
read_verilog $netlist
link_design psc_top
read_spef $spef
report_parasitic_annotation

# Constraints
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $root/constraints/psc_top.sdc
set_propagated_clock [all_clocks]

# Worst slack over the instances
# A pin's slack is the worst of every path through it: at a data input that
# is the top's check against the view, at an output or clock pin the worst
# path launched through the view's arcs.
set instances [get_cells -filter "ref_name == psc_beam"]
if {[llength $instances] != 8} {
  error "top_margins: [llength $instances] instances of psc_beam, 8 expected"
}
set master [[ord::get_db] findMaster psc_beam]
set pin_names [lsort -dictionary [lmap mterm [$master getMTerms] {$mterm getName}]]

proc finite {value} {
  return [expr {$value ne "" && $value ne "INF" && $value ne "-INF" && abs($value) < 1e20}]
}

foreach instance $instances {
  set instance_name [get_full_name $instance]
  foreach pin [get_pins -of_objects $instance] {
    set name [get_property $pin lib_pin_name]
    lappend present($name) $instance_name
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![finite $slack]} continue
      if {![info exists worst($kind,$name)] || $slack < [lindex $worst($kind,$name) 0]} {
        set worst($kind,$name) [list $slack $instance_name]
      }
    }
  }
}

# Table
# A pin that no constrained path passes reads "none", which the comparison
# takes as an unlimited margin.
file mkdir [file dirname $out]
set stream [open $out w]
puts $stream "# Worst slack of psc_top through each pin of psc_beam over u_beam0 to u_beam7 (ps)"
puts $stream "# mode $mode, corner $corner"
puts $stream "# netlist [file normalize $netlist]"
puts $stream "# parasitics [file normalize $spef]"
puts $stream "# view [file normalize $view]"
puts $stream "# none: no constrained path passes the pin in this mode and corner, so its margin is unlimited"
puts $stream [format "%-16s %-5s %-6s %14s %14s  %-9s %-9s" pin mode corner setup_slack_ps hold_slack_ps setup_at hold_at]
set counts [dict create setup 0 hold 0]
set absent {}
foreach name $pin_names {
  set row [list $name $mode $corner]
  set places {}
  foreach kind {setup hold} {
    if {[info exists worst($kind,$name)]} {
      lassign $worst($kind,$name) slack instance_name
      lappend row [format %.2f $slack]
      lappend places $instance_name
      dict incr counts $kind
    } else {
      lappend row none
      lappend places -
    }
  }
  if {![info exists present($name)] || [llength $present($name)] != 8} {
    lappend absent $name
  }
  puts $stream [format "%-16s %-5s %-6s %14s %14s  %-9s %-9s" {*}$row {*}$places]
}
close $stream

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "top_margins: %s %s, %d pins, %d with a setup path, %d with a hold path; top WNS %.2f ps, WHS %.2f ps" \
  $mode $corner [llength $pin_names] [dict get $counts setup] [dict get $counts hold] $setup $hold]
puts "top_margins: pins not found on every instance: [expr {[llength $absent] ? $absent : {none}}]"
puts "top_margins: written $out"
