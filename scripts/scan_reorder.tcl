# Scan chains put in clock order once the tree is built
#
# The chains are stitched by location after global placement, before any
# clock leaf exists, so about half of their hops joined flops on different
# leaves. Wherever the next flop's clock came later than the last one's, the
# hop needed hold delay: 1,284 hold buffers in release 1.1's partition and
# 422 in its top (runs/hold_count_1.rst). Each chain keeps its flops, its
# ports and its last flop, and the flops are put in order of falling clock
# arrival: the flops of one leaf together, the leaves from the latest to the
# earliest, so that no hop is captured later than it is launched.
#
# Sourced after clock_tree_synthesis and before the timing repair, with the
# SDC read. Arrivals are scan_clk's at the slow corner with placement
# parasitics; below the root multiplexers scan_clk takes the functional trees,
# so the order holds in both modes.

set sr_block [ord::get_db_block]
set sr_dbu [$sr_block getDbUnitsPerMicron]
set sr_hop_limit [expr {[info exists ::env(SCAN_HOP_BUFFER_UM)] ? $::env(SCAN_HOP_BUFFER_UM) * $sr_dbu : ""}]

proc sr_is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc sr_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next stage of a chain behind a net: {flop SI-iterm}, {buffer inst}
# for a buffer on the way to the next scan input (a hop buffer or one that
# the placement's repair put on a flop's output), or {end} where the net
# leads only to the scan output
proc sr_next {net} {
  set flops {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [sr_is_scan_flop $inst]} {
      lappend flops $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $flops] > 1} {
    error "scan_reorder: net [$net getName] drives [llength $flops] scan inputs"
  }
  if {[llength $flops] == 1} {
    return [list flop [lindex $flops 0]]
  }
  foreach buffer $buffers {
    if {[sr_leads_to_scan_input [sr_output_net $buffer] 8]} {
      return [list buffer $buffer]
    }
  }
  return [list end]
}

proc sr_leads_to_scan_input {net depth} {
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [sr_is_scan_flop $inst]} {
      return 1
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [sr_leads_to_scan_input [sr_output_net $inst] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The chain behind a scan input port: its first net and its flops in order
proc sr_walk {bterm} {
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]
      && [[[lindex $loads 0] getMTerm] getName] ne "SI"} {
    set net [sr_output_net [[lindex $loads 0] getInst]]
  }
  set first $net
  set flops {}
  set hop_buffers {}
  while {1} {
    set next [sr_next $net]
    switch [lindex $next 0] {
      flop {
        set inst [[lindex $next 1] getInst]
        if {$inst in $flops} {
          error "scan_reorder: the chain of [$bterm getName] loops at [$inst getName]"
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
      }
      buffer {
        lappend hop_buffers [lindex $next 1]
        set net [sr_output_net [lindex $next 1]]
      }
      end {
        break
      }
    }
  }
  return [list $first $flops $hop_buffers]
}

# Arrival (ps) of scan_clk at a flop's clock pin, slow corner
proc sr_arrival {inst} {
  if {![dict exists $::sr_clock_pins [$inst getName]]} {
    error "scan_reorder: [$inst getName] has no timed clock pin"
  }
  set pin [dict get $::sr_clock_pins [$inst getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found scan_clk slow]} {
    error "scan_reorder: no slow scan_clk arrival at [$inst getName]"
  }
  return [sta::time_sta_ui [dict get $found scan_clk slow]]
}

proc sr_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A flop whose output reaches a port through its port buffer: its scan hop
# gets a buffer of its own past SCAN_HOP_BUFFER_UM, since the output
# registers have only the port budget to spare. Other flops take the longer
# hop wire on their own output.
proc sr_drives_port {inst {depth 2}} {
  set net [expr {$depth == 2 ? [[$inst findITerm QN] getNet] : [sr_output_net $inst]}]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
        && [sr_drives_port [$iterm getInst] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc sr_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc sr_hop_buffer {net inst} {
  set block [ord::get_db_block]
  regsub {^SDF[HL]x[0-9]+_} [[$inst getMaster] getName] {BUFx2_} master_name
  set master [[ord::get_db] findMaster $master_name]
  for {set n [incr ::sr_buffers]} {[$block findInst scan_buffer$n] ne "NULL"} {set n [incr ::sr_buffers]} {}
  set buffer [odb::dbInst_create $block $master scan_buffer$n]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block scan_buffer${n}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return $out
}
set ::sr_buffers 0
set ::sr_removed 0

estimate_parasitics -placement
sta::worst_slack_cmd max
set ::sr_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    dict set ::sr_clock_pins [[$iterm getInst] getName] $pin
  }
}

set sr_chains 0
set sr_late_before 0
set sr_late_after 0
set sr_leaf_hops_before 0
set sr_leaf_hops_after 0
set sr_long_before 0
set sr_long_after 0
foreach bterm [$sr_block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  if {[$bterm getNet] eq "NULL"} continue
  lassign [sr_walk $bterm] first flops hop_buffers
  if {[llength $flops] < 2} continue
  incr sr_chains

  set arrival [dict create]
  foreach inst $flops {
    dict set arrival [$inst getName] [sr_arrival $inst]
  }

  # Hops in the stitched order
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set launch [lindex $flops [expr {$i - 1}]]
    set capture [lindex $flops $i]
    if {[sr_leaf $launch] ne [sr_leaf $capture]} {
      incr sr_leaf_hops_before
    }
    if {[dict get $arrival [$capture getName]] > [dict get $arrival [$launch getName]] + 3.0} {
      incr sr_late_before
    }
    if {[sr_distance [$launch getLocation] [$capture getLocation]] > 4.0 * $sr_dbu} {
      incr sr_long_before
    }
  }

  # Leaves of the chain, latest first; the last flop's leaf goes last, with
  # that flop at its end, since the stitch chose it to end the chain
  set last [lindex $flops end]
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [sr_leaf $inst] $inst
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [dict get $arrival [$inst getName]]}]
    }
    set mean [expr {$sum / [llength $members]}]
    if {$leaf eq [sr_leaf $last]} {
      set mean -1e9
    }
    lappend ranked [list $mean $leaf]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    set members [dict get $groups [lindex $entry 1]]
    set keyed {}
    foreach inst $members {
      if {$inst eq $last} continue
      lassign [$inst getLocation] x y
      lappend keyed [list $x $y $inst]
    }
    # Within a leaf, west to east in 5 um columns, alternately north and south
    set keyed [lmap item $keyed {
      set column [expr {int([lindex $item 0] / (5.0 * $sr_dbu))}]
      list $column [expr {$column % 2 ? -[lindex $item 1] : [lindex $item 1]}] [lindex $item 2]
    }]
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    lappend order {*}[lmap item $keyed {lindex $item 2}]
  }
  lappend order $last

  # Old hops out, new hops in
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  # Buffers on the old hops go once nothing else hangs on them
  foreach buffer [lreverse $hop_buffers] {
    set out [sr_output_net $buffer]
    if {$out ne "NULL" && ([llength [$out getBTerms]] || [llength [$out getITerms]] > 1)} continue
    odb::dbInst_destroy $buffer
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr ::sr_removed
  }
  set net $first
  set previous ""
  foreach inst $order {
    if {$previous ne "" && $sr_hop_limit ne "" && [sr_drives_port $previous]} {
      if {[sr_distance [$previous getLocation] [$inst getLocation]] > $sr_hop_limit} {
        set net [sr_hop_buffer $net $previous]
      }
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  for {set i 1} {$i < [llength $order]} {incr i} {
    set launch [lindex $order [expr {$i - 1}]]
    set capture [lindex $order $i]
    if {[sr_leaf $launch] ne [sr_leaf $capture]} {
      incr sr_leaf_hops_after
    }
    if {[dict get $arrival [$capture getName]] > [dict get $arrival [$launch getName]] + 3.0} {
      incr sr_late_after
    }
    if {[sr_distance [$launch getLocation] [$capture getLocation]] > 4.0 * $sr_dbu} {
      incr sr_long_after
    }
  }
}
if {!$sr_chains} {
  error "scan_reorder: no stitched chain found"
}
puts "scan_reorder: $sr_chains chains; hops between leaves $sr_leaf_hops_before before, $sr_leaf_hops_after after;\
 hops captured over 3 ps later than launched $sr_late_before before, $sr_late_after after;\
 hops over 4 um $sr_long_before before, $sr_long_after after;\
 $::sr_buffers hop buffers added, $::sr_removed removed"
