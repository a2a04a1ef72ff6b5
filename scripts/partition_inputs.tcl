# Setup at the partitions' worst inputs, through the partition's view and flat
#
# In a session of its own (PARTITION_SIDE=view), with the top's netlist, its
# slow SPEF and the partition's slow view, it writes the worst 40 partition
# input pins by setup slack, with the slack and the edge at each pin, to
# PARTITION_PINS. Sourced by scripts/flat_timing.tcl as its FLAT_CASE in the
# slow func session (PARTITION_SIDE=flat), it reads that list and appends the
# flat slack through each pin and the edge there.

set side $::env(PARTITION_SIDE)
set list_file $::env(PARTITION_PINS)

proc pin_setup {pin kind} {
  set paths [find_timing_paths -path_delay max $kind $pin]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

if {$side eq "view"} {
  set root [file normalize [file join [file dirname [info script]] ..]]
  set platform /opt/orfs/flow/platforms/asap7
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib$suffix
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(BEAM_VIEW_SLOW)
  read_verilog $::env(TOP_NETLIST)
  link_design psc_top
  read_spef $::env(TOP_SPEF_SLOW)
  set ::MODE func
  set ::clock_tree_built 1
  read_sdc $root/constraints/psc_top.sdc
  set_propagated_clock [all_clocks]

  set inputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == psc_beam"] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match *clk $name] || [string match *rst_n $name] || [string match lane_* $name]
        || [string match scan_* $name] || $name eq "test_mode" || [string match beam_index* $name]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    lappend inputs [list $slack [get_full_name $pin] [get_property $pin slew_max]]
  }
  set stream [open $list_file w]
  foreach entry [lrange [lsort -real -index 0 $inputs] 0 39] {
    lassign $entry slack name slew
    puts $stream [format "%s %.1f %.1f" $name $slack $slew]
  }
  close $stream
  puts "partition_inputs: [llength $inputs] timed partition inputs, worst 40 written to $list_file"
} else {
  set stream [open $list_file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set compare [open $list_file.flat w]
  puts $compare [format "%-32s %10s %10s %10s %10s %10s" pin view_slack flat_slack difference view_edge flat_edge]
  foreach line $lines {
    lassign $line name view_slack view_slew
    set pin [get_pins $name]
    set flat_slack [pin_setup $pin -through]
    if {$flat_slack eq ""} {
      error "partition_inputs: no flat path through $name"
    }
    # A partition pin is hierarchical here and has no slew of its own: the
    # edge is the worst at the cells inside the partition that it drives
    set prefix [string range $name 0 [string first / $name]]
    set flat_slew ""
    # The net inside the partition is found by the pin's own name, the one
    # outside through the pin
    set nets [get_nets -quiet $name]
    foreach net [get_nets -of_objects $pin] {
      lappend nets $net
    }
    foreach load [get_pins -of_objects $nets -filter "direction == input"] {
      if {![string match $prefix* [get_full_name $load]] || [get_property $load is_hierarchical]} continue
      set slew [get_property $load slew_max]
      if {$flat_slew eq "" || $slew > $flat_slew} {
        set flat_slew $slew
      }
    }
    if {$flat_slew eq ""} {
      error "partition_inputs: no cell inside the partition on $name"
    }
    puts $compare [format "%-32s %10.1f %10.1f %10.1f %10.1f %10.1f" $name $view_slack $flat_slack \
      [expr {$flat_slack - $view_slack}] $view_slew $flat_slew]
  }
  close $compare
  puts "partition_inputs: [llength $lines] pins compared in $list_file.flat"
}
