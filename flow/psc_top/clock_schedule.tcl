# core_clk schedule inside the skew window
#
# Sourced by cts_post.tcl after clock_balance.tcl. Every core_clk sink, the
# SRAM clock pins included, must arrive within 100 ps of the others at the
# slow corner. The SRAMs need 50 ps of input hold, so we clock them at the
# early end of the window and the registers that launch into their inputs at
# the late end, each group on its own buffers. Whatever hold the offset leaves
# short is repaired in the data path at the SRAM inputs.
#
# Figures are latencies with placement parasitics, the midpoint of early and
# late, as sign-off counts a register's arrival. A partition's sinks are its
# clock pin's arrival plus the earliest and latest register latency of its
# view at the same corner.

set ::cs_block [ord::get_db_block]
set ::cs_window 100.0
set ::cs_sram_master BUFx4_ASAP7_75t_L

# Room between the estimate and the routed tree: with 25 ps, top-route-6's
# routed base spread over 99.6 ps in flat timing where this stage had 77.6,
# so the schedule spans 35 ps less than the window.
set ::cs_guard 35.0

# The late group stops this far under the latest sink. Its delay buffers
# came out 24 ps slower routed than estimated in top-route-6, where the
# group ended 7 ps under the latest sink and set the insertion at 583.1 ps.
set ::cs_late_below 15.0

proc cs_latency {pin clock corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

# Earliest and latest register latency of the partition's view at a corner
proc cs_view_latencies {pin_name corner} {
  set lib [open [file join $::env(BEAM_VIEWS) psc_beam_$corner.lib]]
  set text [read $lib]
  close $lib
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "clock_schedule: no pin $pin_name in the partition's $corner view"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      error "clock_schedule: no $kind rise value on $pin_name in the partition's $corner view"
    }
    lappend values $value
  }
  return $values
}
set ::cs_view [dict create]
foreach corner {slow fast} {
  dict set ::cs_view $corner [cs_view_latencies core_clk $corner]
}

proc cs_sram_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
}

# Groups of core_clk sinks: {group {name latency}} at a corner
proc cs_sinks {corner} {
  set groups [dict create]
  set late [dict create]
  foreach pin $::cs_late_pins {
    dict set late [get_full_name $pin] 1
  }
  foreach pin [cb_top_register_pins core_clk] {
    set name [get_full_name $pin]
    set value [cs_latency $pin core_clk $corner]
    if {$value eq ""} continue
    dict lappend groups [expr {[dict exists $late $name] ? "sram_launch" : "registers"}] [list $name $value]
  }
  foreach pin [cs_sram_pins] {
    dict lappend groups sram [list [get_full_name $pin] [cs_latency $pin core_clk $corner]]
  }
  lassign [dict get $::cs_view $corner] view_min view_max
  foreach cell [get_cells -filter "ref_name == psc_beam"] {
    set pin [get_pins [get_full_name $cell]/core_clk]
    set value [cs_latency $pin core_clk $corner]
    dict lappend groups partitions [list [get_full_name $cell]:min [expr {$value + $view_min}]]
    dict lappend groups partitions [list [get_full_name $cell]:max [expr {$value + $view_max}]]
  }
  return $groups
}

proc cs_latest {corner {skip {}}} {
  set latest ""
  dict for {group sinks} [cs_sinks $corner] {
    if {$group in $skip} continue
    foreach sink $sinks {
      set value [lindex $sink 1]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
  }
  return $latest
}

# Window at both corners, each group's range and the spread over every sink
proc cs_report {label} {
  set spreads [dict create]
  foreach corner {slow fast} {
    set values {}
    dict for {group sinks} [cs_sinks $corner] {
      set group_values [lmap sink $sinks {lindex $sink 1}]
      lappend values {*}$group_values
      puts [format "clock_schedule: %s, %s: %-11s %4d sinks %6.1f to %6.1f ps" $label $corner $group \
        [llength $group_values] [tcl::mathfunc::min {*}$group_values] [tcl::mathfunc::max {*}$group_values]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "clock_schedule: %s, %s: every sink %.1f to %.1f ps, spread %.1f ps" $label $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread]
    dict set spreads $corner $spread
  }
  return $spreads
}

# Worst hold and setup slack over an SRAM's inputs, every corner
proc cs_sram_slack {inst_name kind} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {[get_property $pin name] eq "clk"} continue
    set value [get_property $pin $kind]
    if {$value eq "" || $value eq "INF" || $value > 1e20} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Registers that launch into the SRAM inputs
set cs_sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "direction == input"] {
  if {[get_property $pin name] ne "clk"} {
    lappend cs_sram_inputs $pin
  }
}
set cs_launch_cells [dict create]
foreach cell [get_fanin -to $cs_sram_inputs -flat -startpoints_only -only_cells] {
  dict set cs_launch_cells [get_full_name $cell] 1
}
set ::cs_late_pins {}
set cs_leaf_groups [dict create]
foreach pin [cb_top_register_pins core_clk] {
  if {![dict exists $cs_launch_cells [get_full_name [get_cells -of_objects $pin]]]} continue
  lappend ::cs_late_pins $pin
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend cs_leaf_groups [[$iterm getNet] getName] [list $pin $iterm]
}
puts "clock_schedule: [llength $::cs_late_pins] registers launch into the SRAM inputs, on [dict size $cs_leaf_groups] leaves"
cb_update
cs_report "balanced"

# Late end: the launch registers
# Each leaf's share of them moves behind buffers of its own at the leaf.
proc cs_group_mean {net_name} {
  set values {}
  foreach member [dict get $::cs_groups $net_name] {
    lappend values [cs_latency [lindex $member 0] core_clk slow]
  }
  return [cb_mean $values]
}
proc cs_group_insert {net_name name} {
  set iterms [lmap member [dict get $::cs_groups $net_name] {lindex $member 1}]
  set driver [[[lindex $iterms 0] getNet] getFirstOutput]
  set location [[$driver getInst] getLocation]
  cb_insert $name $iterms [lindex $location 0] [lindex $location 1]
}
set ::cs_groups $cs_leaf_groups
set cs_late_target [expr {[cs_latest slow sram] - $::cs_late_below}]
set cs_late_items [dict create]
dict for {net_name iterms} $cs_leaf_groups {
  dict set cs_late_items $net_name [list [list cs_group_mean $net_name] [list cs_group_insert $net_name]]
}
# The first buffer at a leaf adds about 25 ps, so a group within half of
# that of the target stays where it is; with the balance's 5 ps the groups
# passed the latest sink by 23 ps.
# Each group's buffer drives the group's share of the leaf, up to 20 um of
# wire: a BUFx4 there took one launch register to 73.3 ps of clock slew at
# the typical corner against 60 (top-route-7, runs/views_2.rst), so these
# buffers are BUFx12f. A group gets at most two, which caps the late end at
# about 50 ps above the group's leaf.
set cs_tolerance $::cb_tolerance
set cs_buffer $::cb_buffer
set cs_rounds $::cb_rounds
set ::cb_tolerance 12.5
set ::cb_buffer BUFx12f_ASAP7_75t_L
set ::cb_rounds 2
cb_equalize sram_launch $cs_late_items $cs_late_target
set ::cb_tolerance $cs_tolerance
set ::cb_buffer $cs_buffer
set ::cb_rounds $cs_rounds

# Early end: the SRAM clock pins
# Each SRAM, fed from the tree's first net (sram_clock.tcl), gets delay in
# front of its own buffer up to the start of the window.
set cs_latest_sink [cs_latest slow sram]
set ::cs_early_target [expr {$cs_latest_sink - ($::cs_window - $::cs_guard)}]
puts [format "clock_schedule: latest sink %.1f ps, SRAM clock target %.1f ps" $cs_latest_sink $::cs_early_target]
proc cs_sram_latency {name} {
  return [cs_latency [get_pins $name/clk] core_clk slow]
}

set ::cs_sram_delays [dict create]
proc cs_sram_insert {name buffer_name} {
  dict incr ::cs_sram_delays $name
  set buffer [dict get $::sram_taps $name buffer]
  set location [$buffer getLocation]
  cb_insert $buffer_name [list [$buffer findITerm A]] [lindex $location 0] [lindex $location 1]
}
set cs_sram_items [dict create]
dict for {name tap} $::sram_taps {
  dict set cs_sram_items $name [list [list cs_sram_latency $name] [list cs_sram_insert $name]]
}
# The target is raised by about half a buffer, since a group stops within
# half its last buffer's delay under it.
cb_equalize sram_clock $cs_sram_items [expr {$::cs_early_target + 8.0}]
cb_update

# uc_sync capture register
# Its input budget counts from the core port reference, the register nearest
# the mean arrival of core_clk in func and of scan_clk in shift, so its clock
# must come within 20 ps of both references at both corners. It stands
# beside the port on the east edge and takes the nearest leaf of the output
# registers there that brings it within that reach. In clean-2 it sat 68 ps
# after the shift reference at the fast corner, and hold missed by 11.8 ps.
set cs_sync_reach 20.0
set cs_sync_cells [get_fanout -from [get_ports uc_sync] -flat -endpoints_only -only_cells]
if {[llength $cs_sync_cells] != 1} {
  error "clock_schedule: [llength $cs_sync_cells] registers sample uc_sync, one expected"
}
set cs_sync_name [get_full_name [lindex $cs_sync_cells 0]]
set ::cs_sync_pin [get_pins -of_objects [lindex $cs_sync_cells 0] -filter "name == CLK"]
set cs_sync_iterm [sta::sta_to_db_pin $::cs_sync_pin]

# Offsets from the references: {clock corner offset} for core_clk and scan_clk
proc cs_sync_offsets {} {
  set offsets {}
  foreach clock {core_clk scan_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    foreach corner {slow fast} {
      lappend offsets [list $clock $corner [expr {[cs_latency $::cs_sync_pin $clock $corner] \
        - [cs_latency $reference $clock $corner]}]]
    }
  }
  return $offsets
}
proc cs_sync_text {offsets} {
  return [join [lmap offset $offsets {format "%s %s %+.1f ps" {*}$offset}] ", "]
}
proc cs_sync_worst {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs([lindex $offset 2])}}]]
}

set cs_output_nets [dict create]
lassign [cb_center $cs_sync_iterm] sync_x sync_y
foreach cell [get_fanin -to [get_ports beam_sym*] -flat -startpoints_only -only_cells] {
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  if {![llength $clock_pin]} continue
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [cb_center $driver] x y
  dict set cs_output_nets [$net getName] [expr {abs($x - $sync_x) + abs($y - $sync_y)}]
}
set cs_candidates [lsort -real -stride 2 -index 1 $cs_output_nets]
puts "clock_schedule: $cs_sync_name on [[$cs_sync_iterm getNet] getName]: [cs_sync_text [cs_sync_offsets]]"
set cs_sync_best ""
foreach {net_name distance} [lrange $cs_candidates 0 11] {
  $cs_sync_iterm connect [$::cs_block findNet $net_name]
  cb_update
  set offsets [cs_sync_offsets]
  puts [format "clock_schedule: %s on %s (%.1f um): %s" $cs_sync_name $net_name \
    [expr {$distance / double($::cb_dbu)}] [cs_sync_text $offsets]]
  if {$cs_sync_best eq "" || [cs_sync_worst $offsets] < [lindex $cs_sync_best 1]} {
    set cs_sync_best [list $net_name [cs_sync_worst $offsets]]
  }
  if {[cs_sync_worst $offsets] <= $cs_sync_reach} break
}
if {$cs_sync_best eq ""} {
  error "clock_schedule: no output register leaf found for $cs_sync_name"
}
$cs_sync_iterm connect [$::cs_block findNet [lindex $cs_sync_best 0]]
cb_update
set offsets [cs_sync_offsets]
puts "clock_schedule: $cs_sync_name on [lindex $cs_sync_best 0]: [cs_sync_text $offsets]"
if {[cs_sync_worst $offsets] > $cs_sync_reach} {
  error "clock_schedule: $cs_sync_name clocked over $cs_sync_reach ps from a port reference: [cs_sync_text $offsets]"
}

# Schedule as built
set cs_spreads [cs_report "scheduled"]
dict for {name tap} $::sram_taps {
  set delay [expr {[dict exists $::cs_sram_delays $name] ? [dict get $::cs_sram_delays $name] : 0}]
  puts [format "clock_schedule: %s behind %d delay buffers: clock %.1f ps, input hold %.1f ps, setup %.1f ps" \
    $name $delay [cs_sram_latency $name] \
    [cs_sram_slack $name slack_min] [cs_sram_slack $name slack_max]]
}
if {[dict get $cs_spreads slow] > $::cs_window - $::cs_guard / 2.0} {
  error [format "clock_schedule: core_clk sinks spread over %.1f ps at the slow corner" [dict get $cs_spreads slow]]
}
