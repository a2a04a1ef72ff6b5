# Clock balance after the tree: leaves of the top's register tree, then each
# partition's clock pins against the top's registers
#
# Sourced by cts_post.tcl once the SRAM clocks hang on the register tree. All
# figures are slow-corner latencies with placement parasitics, each the
# midpoint of early and late, as sign-off counts a register's arrival.
#
# Why (flat-1 on top-route-1):
# - core_clk at the top's registers spread from 438 to 533 ps: the leaves of
#   the output strip, at the die's east edge, came about 60 ps after the mean,
#   and sign-off's port skew missed (60.6 ps against 45.45).
# - the partitions' registers came up to 572.7 ps, so flat skew across both
#   levels was 134.2 ps against 100. Their clock pins got core_clk 52 ps apart
#   from copy to copy, and the top's registers came about 70 ps before them.
# - in shift the partitions' registers came 90 to 130 ps before the top's,
#   which the top's own run cannot see, since the partition's registers are
#   not in its mean; flat, the mean moved and hold on the APB inputs missed by
#   83 ps.
#
# Delay is only added. The target is fixed at the start: the latest of the
# register tree's leaves and the partitions' registers. Early leaves and early
# partition pins get buffers in front of them, one a round, until they are
# within half a buffer's delay of it.

set ::cb_block [ord::get_db_block]
set ::cb_dbu [$::cb_block getDbUnitsPerMicron]
set ::cb_buffer BUFx4_ASAP7_75t_L
set ::cb_tolerance 5.0
set ::cb_rounds 16

# The target stands this far below the latest leaf or copy: the few leaves
# later than it stay as they are, and the insertion, 572.7 ps flat against
# 595 in top-route-1, keeps room for routing.
set ::cb_below_latest 15.0

# The partition's own clock latency, from its slow timing view: the midpoint
# of the earliest and latest register (min and max_clock_tree_path, rise)
proc cb_view_latency {pin_name} {
  set lib [open [file join $::env(BEAM_VIEWS) psc_beam_slow.lib]]
  set text [read $lib]
  close $lib
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "clock_balance: no pin $pin_name in the partition's slow view"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0} {
      error "clock_balance: no $kind on $pin_name in the partition's slow view"
    }
    if {![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      error "clock_balance: no cell_rise value for $kind on $pin_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Slow-corner latency (ps) of a rise of clock at a pin, or "" if it has none
proc cb_latency {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    return ""
  }
  set corners [dict get $found $clock]
  if {[dict exists $corners slow]} {
    set seconds [dict get $corners slow]
  } else {
    set seconds [tcl::mathfunc::max {*}[dict values $corners]]
  }
  return [sta::time_sta_ui $seconds]
}

proc cb_mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc cb_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# A buffer of the delay master in front of the given input terms, fed from
# their present net, placed at x y (dbu)
proc cb_insert {name iterms x y} {
  set input_net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $::cb_block [[ord::get_db] findMaster $::cb_buffer] $name]
  set output_net [odb::dbNet_create $::cb_block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  foreach iterm $iterms {
    $iterm connect $output_net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc cb_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of the top itself (no partition, no SRAM) on a clock
proc cb_top_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref ne "psc_beam" && $ref ne "fakeram_256x64"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Leaves of the register tree: each leaf buffer and the top's register clock
# pins that it drives, found from each register's clock net
set ::cb_leaves [dict create]
set cb_unleafed [dict create]
foreach pin [cb_top_register_pins core_clk] {
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set name [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
  if {[string match clkbuf_leaf_*_core_clk_root_regs $name]} {
    dict lappend ::cb_leaves $name $pin
  } else {
    dict incr cb_unleafed $name
  }
}
if {![dict size $::cb_leaves]} {
  error "clock_balance: no leaf of the core_clk register tree found"
}
dict for {name count} $cb_unleafed {
  puts "clock_balance: $count top registers clocked from $name, which is no leaf"
}
puts "clock_balance: [dict size $::cb_leaves] leaves"

proc cb_report {label} {
  set top [list]
  foreach pin [cb_top_register_pins core_clk] {
    set value [cb_latency $pin core_clk]
    if {$value ne ""} {
      lappend top $value
    }
  }
  puts [format "clock_balance: %s: top registers' core_clk %.1f to %.1f ps, mean %.1f" \
    $label [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [cb_mean $top]]
}

cb_update
cb_report "before"

# Equalize: items is a dict of name -> {measure insert}, two command prefixes;
# measure returns the item's latency (ps), insert adds one buffer in front of
# it. Each round gives one buffer to every item that lags the target by more
# than half of what its own last buffer added (the tolerance before its
# first), so that no item passes the target by more than half a buffer. One
# buffer a round, since a buffer's gain is not known in advance: its small
# input also speeds up the net that fed the item, and every sibling on it.
proc cb_equalize {label items target} {
  set gains [dict create]
  set count 0
  for {set round 0} {$round < $::cb_rounds} {incr round} {
    set lagging [dict create]
    dict for {name commands} $items {
      set value [{*}[lindex $commands 0]]
      set limit $::cb_tolerance
      if {[dict exists $gains $name]} {
        set limit [expr {max($limit, [dict get $gains $name] / 2.0)}]
      }
      if {$target - $value > $limit} {
        dict set lagging $name $value
      }
    }
    if {![dict size $lagging]} break
    dict for {name value} $lagging {
      {*}[lindex [dict get $items $name] 1] clock_balance_${label}_$count
      incr count
    }
    cb_update
    dict for {name value} $lagging {
      dict set gains $name [expr {[{*}[lindex [dict get $items $name] 0]] - $value}]
    }
  }
  set values {}
  dict for {name commands} $items {
    lappend values [{*}[lindex $commands 0]]
  }
  puts [format "clock_balance: %s: %d buffers in %d rounds, %.1f to %.1f ps against a target of %.1f ps" \
    $label $count $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  return $count
}

proc cb_leaf_mean {name} {
  set values {}
  foreach pin [dict get $::cb_leaves $name] {
    set value [cb_latency $pin core_clk]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [cb_mean $values]
}

proc cb_leaf_insert {leaf_name name} {
  set leaf [$::cb_block findInst $leaf_name]
  set location [$leaf getLocation]
  cb_insert $name [list [$leaf findITerm A]] [lindex $location 0] [lindex $location 1]
}

proc cb_pin_arrival {cell_name pin_name clock view_latency} {
  return [expr {[cb_latency [get_pins $cell_name/$pin_name] $clock] + $view_latency}]
}

proc cb_pin_insert {cell_name pin_name name} {
  set iterm [[$::cb_block findInst $cell_name] findITerm $pin_name]
  lassign [cb_center $iterm] x y
  cb_insert $name [list $iterm] $x $y
}

proc cb_partition_items {pin_name clock view_latency} {
  set items [dict create]
  foreach cell [get_cells -filter "ref_name == psc_beam"] {
    set name [get_full_name $cell]
    dict set items $name [list [list cb_pin_arrival $name $pin_name $clock $view_latency] \
      [list cb_pin_insert $name $pin_name]]
  }
  return $items
}

proc cb_top_mean {clock} {
  set values {}
  foreach pin [cb_top_register_pins $clock] {
    set value [cb_latency $pin $clock]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [cb_mean $values]
}

proc cb_print {label items} {
  dict for {name commands} $items {
    puts [format "clock_balance: %s %s %.1f ps" $label $name [{*}[lindex $commands 0]]]
  }
}

set ::cb_core_latency [cb_view_latency core_clk]
set ::cb_scan_latency [cb_view_latency scan_clk]

set cb_leaf_items [dict create]
foreach name [dict keys $::cb_leaves] {
  dict set cb_leaf_items $name [list [list cb_leaf_mean $name] [list cb_leaf_insert $name]]
}
set cb_core_items [cb_partition_items core_clk core_clk $::cb_core_latency]
set cb_scan_items [cb_partition_items scan_clk scan_clk $::cb_scan_latency]
cb_print "core_clk registers of" $cb_core_items
cb_print "scan_clk registers of" $cb_scan_items

# Every partition clock pin first gets a buffer of its own beside it. The
# tree's nets then drive small buffer inputs instead of the pins' 17 to 18 fF,
# which moved the copies at the far ends of a shared net 40 ps later once
# routed than placement had them (flat-1), and later buffers at a pin no
# longer change the load, and so the timing, of the tree above it.
set cb_isolation 0
foreach items [list $cb_core_items $cb_scan_items] {
  dict for {name commands} $items {
    {*}[lindex $commands 1] clock_balance_isolation_$cb_isolation
    incr cb_isolation
  }
}
cb_update
puts "clock_balance: $cb_isolation buffers isolate the partitions' clock pins"
cb_print "core_clk registers of" $cb_core_items
cb_print "scan_clk registers of" $cb_scan_items

# core_clk: one target for the top's leaves and the partitions
set cb_leaf_means {}
dict for {name commands} $cb_leaf_items {
  lappend cb_leaf_means [{*}[lindex $commands 0]]
}
set cb_core_values {}
dict for {name commands} $cb_core_items {
  lappend cb_core_values [{*}[lindex $commands 0]]
}
set cb_target [expr {[tcl::mathfunc::max {*}$cb_leaf_means {*}$cb_core_values] - $::cb_below_latest}]
puts [format "clock_balance: leaves %.1f to %.1f ps, partitions' registers %.1f to %.1f ps, target %.1f ps" \
  [tcl::mathfunc::min {*}$cb_leaf_means] [tcl::mathfunc::max {*}$cb_leaf_means] \
  [tcl::mathfunc::min {*}$cb_core_values] [tcl::mathfunc::max {*}$cb_core_values] $cb_target]

# When a partition is the latest, the whole register tree is first raised at
# its root until its latest leaf nears the target, so that the leaves need
# fewer buffers of their own.
set cb_root_items [dict create root [list \
  [list apply {{} {tcl::mathfunc::max {*}[lmap name [dict keys $::cb_leaves] {cb_leaf_mean $name}]}}] \
  [list apply {{name} {
    set root_net [$::cb_block findNet core_clk_root_regs]
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set location [[[$root_net getFirstOutput] getInst] getLocation]
    cb_insert $name $loads [lindex $location 0] [lindex $location 1]
  }}]]]
cb_equalize root $cb_root_items $cb_target
cb_equalize leaf $cb_leaf_items $cb_target
cb_equalize core_clk_pin $cb_core_items $cb_target
cb_report "core_clk balanced"

# scan_clk: each copy's scan_clk pin comes up to the top's registers, which
# scan_clk reaches through the top's core_clk tree
set cb_scan_target [cb_top_mean scan_clk]
set cb_scan_values {}
dict for {name commands} $cb_scan_items {
  lappend cb_scan_values [{*}[lindex $commands 0]]
}
set cb_scan_target [tcl::mathfunc::max $cb_scan_target {*}$cb_scan_values]
cb_equalize scan_clk_pin $cb_scan_items $cb_scan_target
puts [format "clock_balance: top registers' mean scan_clk %.1f ps, partitions' target %.1f ps" \
  [cb_top_mean scan_clk] $cb_scan_target]
