# Slack and arrival at the partition pins, through the partition's timing view and flat

set side $::env(PARTITION_SIDE)
set list_file $::env(PARTITION_PINS)
set outputs_file $list_file.outputs

# Setup at the slow corner, hold at the fast
# The trial scripts of views-2 name no corner for the view and mean the slow one.
if {$side eq "view"} {
  set corner [expr {[info exists ::env(PARTITION_CORNER)] ? $::env(PARTITION_CORNER) : "slow"}]
} else {
  set corner $::env(FLAT_CORNER)
}
set delay [dict get {slow max fast min} $corner]
set started [clock seconds]

# Both sessions read the worst path through each pin. With CRPR, the slack
# property of a pin inside a path is not its worst path's slack (through the
# slow view, u_beam2/pre_valid read 377.6 ps against 330.8 ps).
proc pin_slack {pin delay} {
  set paths [find_timing_paths -path_delay $delay -through $pin -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# An output is compared by its arrival at the top's cells that it drives,
# the latest at setup and the earliest at hold, so that only the view's
# output arcs and load stand between the sessions. Its slack would count
# from each session's own port reference: flat, the scan and lane ports
# count from a register inside the partition, and through the view from the
# partition's clock pin (about 130 ps apart on lane_ready at the fast corner).
proc output_arrival {pin delay} {
  set name [get_full_name $pin]
  set prefix [string range $name 0 [string first / $name]]
  set worst ""
  foreach net [get_nets -of_objects $pin] {
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match $prefix* [get_full_name $load]] || [get_property $load is_hierarchical]} continue
      foreach edge {rise fall} {
        set arrival [get_property $load arrival_${delay}_$edge]
        if {$arrival eq "" || abs($arrival) > 1e20} continue
        if {$worst eq "" || ($delay eq "max" && $arrival > $worst) || ($delay eq "min" && $arrival < $worst)} {
          set worst $arrival
        }
      }
    }
  }
  return $worst
}

if {$side eq "view"} {
  set root [file normalize [file join [file dirname [info script]] ..]]
  set platform /opt/orfs/flow/platforms/asap7
  set tag [dict get {slow SS fast FF} $corner]
  set level [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib$suffix
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(BEAM_VIEW_$level)
  read_verilog $::env(TOP_NETLIST)
  link_design psc_top
  read_spef $::env(TOP_SPEF_$level)
  set ::MODE func
  set ::clock_tree_built 1
  read_sdc $root/constraints/psc_top.sdc
  set_propagated_clock [all_clocks]

  # Data inputs and every output of each copy
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == psc_beam"]] {
    set direction [get_property $pin direction]
    set name [get_property $pin lib_pin_name]
    if {$direction eq "input" && ([string match *clk $name] || [string match *rst_n $name]
        || [string match lane_* $name] || [string match scan_* $name] || $name eq "test_mode"
        || [string match beam_index* $name])} continue
    if {$direction eq "output"} {
      set arrival [output_arrival $pin $delay]
      if {$arrival eq "" || [pin_slack $pin $delay] eq ""} {
        lappend outputs "[get_full_name $pin] untimed -"
      } else {
        lappend outputs [format "%s %.1f %.1f" [get_full_name $pin] $arrival [get_property $pin slew_$delay]]
      }
      continue
    }
    set slack [pin_slack $pin $delay]
    if {$slack ne ""} {
      lappend inputs [list $slack [get_full_name $pin] [get_property $pin slew_$delay]]
    }
  }

  set stream [open $list_file w]
  foreach entry [lrange [lsort -real -index 0 $inputs] 0 39] {
    lassign $entry slack name edge
    puts $stream [format "%s %.1f %.1f" $name $slack $edge]
  }
  close $stream
  set stream [open $outputs_file w]
  puts $stream [join [lsort -dictionary $outputs] "\n"]
  close $stream
  puts "partition_inputs: $corner, [llength $inputs] timed partition inputs, worst 40 written to $list_file"
  puts "partition_inputs: $corner, [llength $outputs] partition outputs written to $outputs_file"
} else {
  # A partition pin is hierarchical here and has no slew of its own, so the
  # edge is read at the partition's cells on the pin: the slowest load of an
  # input at setup (the fastest at hold), and the driver of an output.
  proc flat_edge {name pin direction delay} {
    set prefix [string range $name 0 [string first / $name]]
    # The net inside the partition is found by the pin's own name, the one
    # outside through the pin
    set nets [get_nets -quiet $name]
    foreach net [get_nets -of_objects $pin] {
      lappend nets $net
    }
    set edge ""
    foreach cell_pin [get_pins -of_objects $nets -filter "direction == $direction"] {
      if {![string match $prefix* [get_full_name $cell_pin]] || [get_property $cell_pin is_hierarchical]} continue
      set slew [get_property $cell_pin slew_$delay]
      if {$edge eq "" || ($delay eq "max" && $slew > $edge) || ($delay eq "min" && $slew < $edge)} {
        set edge $slew
      }
    }
    if {$edge eq ""} {
      error "partition_inputs: no cell inside the partition on $name"
    }
    return $edge
  }

  # Flat against view, inputs and outputs
  # A pin that is timed in one session only means that the view and the
  # netlist disagree on the pin's paths, so it fails rather than be skipped.
  set disagreements 0
  foreach {direction view_list} [list input $list_file output $outputs_file] {
    set stream [open $view_list]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    set compare [open $view_list.flat w]
    set skipped [open $view_list.skipped w]
    set quantity [expr {$direction eq "input" ? "slack" : "arrival"}]
    puts $compare [format "%-32s %10s %10s %10s %10s %10s" pin view_$quantity flat_$quantity difference view_edge flat_edge]
    set one_sided {}
    set rows 0
    foreach line $lines {
      lassign $line name view_slack view_edge
      set pin [get_pins $name]
      if {$direction eq "input"} {
        set flat_slack [pin_slack $pin $delay]
      } else {
        set flat_slack [expr {[pin_slack $pin $delay] eq "" ? "" : [output_arrival $pin $delay]}]
      }
      if {$view_slack eq "untimed" && $flat_slack eq ""} {
        puts $skipped $name
        continue
      }
      if {$view_slack eq "untimed" || $flat_slack eq ""} {
        lappend one_sided [format "%s view %s flat %s" $name $view_slack [expr {$flat_slack eq "" ? "untimed" : $flat_slack}]]
        continue
      }
      set flat_edge [flat_edge $name $pin $direction $delay]
      # Flat minus view in slack: an output that arrives later flat has less
      # setup slack there, and one that arrives earlier less hold slack
      if {$direction eq "input"} {
        set difference [expr {$flat_slack - $view_slack}]
      } elseif {$delay eq "max"} {
        set difference [expr {$view_slack - $flat_slack}]
      } else {
        set difference [expr {$flat_slack - $view_slack}]
      }
      puts $compare [format "%-32s %10.1f %10.1f %10.1f %10.1f %10.1f" $name $view_slack $flat_slack \
        $difference $view_edge $flat_edge]
      incr rows
    }
    close $compare
    close $skipped
    set stream [open $view_list.one_sided w]
    foreach line $one_sided {
      puts $stream $line
    }
    close $stream
    incr disagreements [llength $one_sided]
    puts "partition_inputs: $corner, $rows ${direction}s compared in $view_list.flat,\
      [expr {[clock seconds] - $started}] s from the start of the comparison"
  }
  if {$disagreements} {
    error "partition_inputs: $disagreements pins timed in one session only, listed in $list_file.one_sided and $outputs_file.one_sided"
  }
}
