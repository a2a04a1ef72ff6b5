# ECO round on the routed top: slew, hold and setup against extracted parasitics
#
# Reads a variant's routed database (5_route.odb) and the SPEF that its final
# report extracted (6_final.spef), repairs in the flow mode of the SDC at both
# corners, places only the new and resized cells, reroutes the nets that
# changed, and writes 5_route.odb and .sdc of the next variant, from which the
# flow's own fill, final report and GDS steps go on. Rounds: base to eco1,
# eco1 to eco2, eco2 to eco.
#
# Why: top-route-2 came out of detailed routing with hold misses of 3 to 4 ps
# in shift and ten slew misses at the slow corner that placement and global
# route parasitics had inside their margins. One round with a hold margin of
# 8 ps left misses of up to 4.5 ps at sign-off, on nets that it had rerouted
# with placement estimates, so a second round runs on the first one's
# routed and extracted result. A margin of 15 ps in one round cost the
# setup margin (10 ps left before routing, against 33). The split of the long
# nets into the partitions (below), which the second round's flat timing
# called for, runs in the third round only (ECO_SPLIT_NETS=1), as it was
# run.
#
# Environment: ECO_FROM (results folder read, also RESULTS_DIR), ECO_OUT
# (results folder written), ECO_REPORT (report file), ECO_SPLIT_NETS (1 to
# split the long nets into the partitions), ECO_CLOCK_SINKS (1 to move far
# clock sinks to a nearer leaf), ECO_VIEW_MARGIN (ps of setup margin at the
# partitions' clock pins), ECO_STRAIGHTEN (1 to move buffers out of
# detours), and the flow's variables.

source $::env(SCRIPTS_DIR)/load.tcl
if {[file normalize $::env(RESULTS_DIR)] ne [file normalize $::env(ECO_FROM)]} {
  error "eco: RESULTS_DIR is not the folder that the round reads"
}
# The routed database with the SDC that the flow wrote after the tree, whose
# port budgets already count from the built tree. The project's SDC is not
# read again on top of it: OpenSTA fails on input delays with a reference
# pin that are replaced.
load_design 5_route.odb 5_route.sdc

set hold_margin 8
set setup_margin 10
set slew_margin 20
set cap_margin 20

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# A mending round (ECO_MEND=1) reads a round's own routed result and only
# buffers the pins over their slew limit, since a second routing in the
# session that routed it left a database that the next round's router could
# not take (top-route-6).
set mend [expr {[info exists ::env(ECO_MEND)] && $::env(ECO_MEND)}]

# A new cell's name, with the round's variant appended where an earlier
# round has taken it
proc new_name {base} {
  set block [ord::get_db_block]
  if {[$block findInst $base] eq "NULL"} {
    return $base
  }
  set name ${base}_[file tail $::env(ECO_OUT)]
  for {set pass 1} {[$block findInst $name] ne "NULL"} {incr pass} {
    set name ${base}_[file tail $::env(ECO_OUT)]_$pass
  }
  return $name
}
proc note {text} {
  global report
  puts $report $text
  puts "eco: $text"
}

set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(ECO_FROM) 6_final.spef]
}
set_dont_use $::env(DONT_USE_CELLS)

proc figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins [sta::max_capacitance_violation_count]
  note [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance pins over" \
    $label $setup $hold $slew_pins $cap_pins]
}

# The hold misses and slew misses before the repair
figures "before"
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(ECO_REPORT).hold_before
report_check_types -max_slew -violators -digits 1 > $::env(ECO_REPORT).slew_before

# Unchanged cells stay where they are
remove_fillers
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Clock nets: repair_design leaves them alone. A clock buffer whose input
# slew is over the clock limit is fed from a new buffer of the driver's size
# that takes the half of the net's loads farther from the driver.
set clock_slew_limit 300.0
proc split_clock_net {net index} {
  global block
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  # Split across the longer side of the loads' box, at the median
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
  set far [expr {abs($high_mean - $driver_position) > abs($low_mean - $driver_position) ? $high : $low}]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  set master [[$driver getInst] getMaster]
  set name [new_name eco_clock_split_$index]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_out]
  $new_net setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  foreach load $far {
    [lindex $load 0] connect $new_net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note [format "clock net %s: %d of %d loads moved behind %s (%s) at %.1f %.1f um" [$net getName] \
    [llength $far] [llength $loads] $name [$master getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  return [list $net $new_net]
}

set split_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match clock_balance_* $name]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL"} continue
  set slew [get_property [get_pins $name/A] slew_max]
  if {$slew > $clock_slew_limit} {
    dict set split_nets [[$input getNet] getName] [$input getNet]
  }
}
set split_index 0
set split_touched {}
dict for {name net} $split_nets {
  lappend split_touched {*}[split_clock_net $net $split_index]
  incr split_index
}
note "$split_index clock nets split"

# pclk root delay against the routed tree
# In shift scan_clk reaches the pclk registers through the delay buffers at
# the pclk root (cts_post.tcl), which were counted with placement parasitics
# at the slow corner. On release 1.1's routed top the pclk registers came
# about 50 ps after the core registers at the fast corner, and 598 hold
# buffers padded the capture paths between the two groups
# (runs/hold_count_1.rst). With ECO_PCLK_TRIM=1 the round takes buffers out of
# that chain, next to the root, while the pclk registers' mean scan_clk
# arrival at the fast corner lies more than 10 ps after the core registers'.
if {[info exists ::env(ECO_PCLK_TRIM)] && $::env(ECO_PCLK_TRIM) && !$mend} {
  source /opt/signoff/sdc.tcl
  proc scan_clk_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {$ref eq "psc_beam" || $ref eq "fakeram_256x64"} continue
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $found scan_clk fast]} continue
      set sum [expr {$sum + [sta::time_sta_ui [dict get $found scan_clk fast]]}]
      incr count
    }
    return [expr {$sum / $count}]
  }
  proc pclk_gap {} {
    sta::worst_slack_cmd min
    return [expr {[scan_clk_mean pclk] - [scan_clk_mean core_clk]}]
  }
  set root_net [$block findNet pclk_root]
  set trimmed 0
  set gap [pclk_gap]
  note [format "pclk registers' mean scan_clk arrival %.1f ps after the core registers' at the fast corner" $gap]
  while {$gap > 10.0} {
    set first ""
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && [string match pclk_delay_* [[$iterm getInst] getName]]} {
        set first [$iterm getInst]
      }
    }
    if {$first eq ""} break
    set out_net [[$first findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $root_net
      }
    }
    note "pclk root: [$first getName] taken out"
    odb::dbInst_destroy $first
    odb::dbNet_destroy $out_net
    incr trimmed
    set gap [pclk_gap]
  }
  if {$trimmed} {
    lappend split_touched $root_net
  }
  note [format "pclk root: %d delay buffers taken out, gap now %.1f ps" $trimmed $gap]
}

# Far clock sinks: the tree builder hung ten register clock pins of
# top-route-5 on leaf buffers 44 to 48 um away, where every other sink is
# within 17 um of its leaf (3.5 um in the median), and one of them,
# u_deskew_buffer1.vec_symbol[23], broke sign-off's 60 ps clock slew limit
# at the typical corner (76.4 ps). With ECO_CLOCK_SINKS=1, a register clock
# pin more than 30 um from its leaf buffer moves to the net of the leaf
# buffer of the same tree that stands nearest it. The leaves of a tree are
# balanced against each other (clock_balance.tcl), so the move shortens the
# wire and changes the pin's arrival by no more than the leaves' spread.
# The schedule's groups keep their own buffers (clock_schedule.tcl): a pin
# moves only between leaves of the register tree, never off or onto the
# SRAM launch registers' or the SRAMs' buffers, and the uc_sync capture
# register stays on the leaf chosen for it.
set clock_sink_moves 0
set sync_cells [get_fanout -from [get_ports uc_sync] -flat -endpoints_only -only_cells]
if {[llength $sync_cells] != 1} {
  error "eco: [llength $sync_cells] registers sample uc_sync, one expected"
}
set sync_register [sta::sta_to_db_inst [lindex $sync_cells 0]]
if {[info exists ::env(ECO_CLOCK_SINKS)] && $::env(ECO_CLOCK_SINKS)} {
  set far_limit [expr {30 * [$block getDbUnitsPerMicron]}]
  set leaf_buffers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> root]} {
      dict lappend leaf_buffers $root $inst
    }
  }
  proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set moves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} continue
    if {![dict exists $leaf_buffers $root]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getIoType] ne "INPUT"} continue
      if {[$iterm getInst] eq $sync_register} continue
      lassign [box_centre [$iterm getBBox]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $far_limit} continue
      set nearest ""
      foreach buffer [dict get $leaf_buffers $root] {
        lassign [box_centre [$buffer getBBox]] buffer_x buffer_y
        set buffer_distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$nearest eq "" || $buffer_distance < $nearest_distance} {
          set nearest $buffer
          set nearest_distance $buffer_distance
        }
      }
      if {$nearest eq [$driver getInst]} continue
      lappend moves [list $iterm $net [[$nearest findITerm Y] getNet] $distance $nearest_distance]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach move $moves {
    lassign $move iterm old_net new_net distance nearest_distance
    $iterm connect $new_net
    lappend split_touched $old_net $new_net
    note [format "clock sink %s/CLK: %.1f um from the buffer of %s, moved to %s, %.1f um from its buffer" \
      [[$iterm getInst] getName] [expr {$distance / double($dbu)}] [$old_net getName] \
      [$new_net getName] [expr {$nearest_distance / double($dbu)}]]
    incr clock_sink_moves
  }
}
note "$clock_sink_moves clock sinks moved to a nearer leaf"

# Nets driven by a partition output: repair_design does not buffer them, and
# two of the partitions' scan outputs drive 70 um to their port buffers with
# 340 ps of slew at the slow corner. Such a net gets a buffer beside the
# partition pin.
set port_buffer BUFx4_ASAP7_75t_L
set partition_buffers 0
foreach cell [get_cells -filter "ref_name == psc_beam"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set worst 0.0
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
      lappend loads [sta::sta_to_db_pin $load]
    }
    if {$worst <= $clock_slew_limit || ![llength $loads]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set db_net [$iterm getNet]
    set name [new_name eco_partition_buffer_$partition_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $name]
    set new_net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $new_net
    foreach load $loads {
      $load connect $new_net
    }
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend split_touched $db_net $new_net
    note [format "partition output %s: %.1f ps at its loads, buffered by %s" [get_full_name $pin] $worst $name]
    incr partition_buffers
  }
}

# Partition inputs over the view's transition limit
# repair_design left u_beam3/vec_data[86] at 117.6 ps against the view's
# 100 ps through three rounds of clean-2, so every partition input pin whose
# edge comes within 10% of the limit gets a buffer of its own beside it.
set view_stream [open [file join $::env(BEAM_VIEWS) psc_beam_slow.lib]]
set view_text [read $view_stream]
close $view_stream
if {![regexp {direction : input;\s*max_transition : ([0-9.]+);} $view_text -> view_transition]} {
  error "eco: no input max_transition in the partition's slow view"
}
set limited_pins [dict create]
foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : input;\s*max_transition} $view_text] {
  dict set limited_pins $name 1
}
# A BUFx4 drove the view's 25 fF pin with a 65 ps edge and cost 73.8 ps of
# setup on the register write bus in top-route-6.
set input_buffer BUFx12f_ASAP7_75t_L
set input_buffers 0
foreach cell [get_cells -filter "ref_name == psc_beam"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![dict exists $limited_pins [get_property $pin lib_pin_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= ($mend ? 1.0 : 0.9) * $view_transition} continue
    set iterm [sta::sta_to_db_pin $pin]
    set db_net [$iterm getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
    set name [new_name eco_input_buffer_$input_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $input_buffer] $name]
    set new_net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $new_net
    $iterm connect $new_net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend split_touched $db_net $new_net
    note [format "partition input %s: %.1f ps against the view's %.0f ps, buffered by %s" \
      [get_full_name $pin] $slew $view_transition $name]
    incr input_buffers
  }
}
note "$input_buffers partition inputs buffered at the pin"

# Long nets into several partitions: the register bus from the APB bridge
# fans out to the copies over nets of 50 to 100 fF, with edges of up to
# 500 ps at the far copies' pins. The partition's view gives each input one
# setup value, taken with a sharp edge, so the top's own run read +66 ps
# where flat timing read -2.9 ps (flat-3, u_beam7/reg_addr[6]). Such a net,
# where a partition pin on it sees an edge over 200 ps and less than 200 ps
# of setup slack, is split: the half of its loads farther from the driver,
# along the longer side of their box, goes behind a new buffer at their
# centre.
proc split_data_net {net index} {
  global block
  set driver [$net getFirstOutput]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $loads] < 2} {
    return {}
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set driver_position [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
  set far [expr {abs($high_mean - $driver_position) > abs($low_mean - $driver_position) ? $high : $low}]
  set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  set master [[ord::get_db] findMaster BUFx10_ASAP7_75t_L]
  set name [new_name eco_net_split_$index]
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  foreach load $far {
    [lindex $load 0] connect $new_net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  note [format "net %s: %d of %d loads moved behind %s at %.1f %.1f um" [$net getName] \
    [llength $far] [llength $loads] $name \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  return [list $net $new_net]
}

set data_split_nets [dict create]
foreach cell [get_cells -filter "ref_name == psc_beam"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin slew_max] > 200.0 && [get_property $pin slack_max] < 200.0} {
      set db_net [[sta::sta_to_db_pin $pin] getNet]
      dict set data_split_nets [$db_net getName] $db_net
    }
  }
}
set data_split_index 0
if {[info exists ::env(ECO_SPLIT_NETS)] && $::env(ECO_SPLIT_NETS)} {
  dict for {name net} $data_split_nets {
    lappend split_touched {*}[split_data_net $net $data_split_index]
    incr data_split_index
  }
}
note "$data_split_index nets into the partitions split"

# Setup into the partitions at the view's own margin: flat timing of
# top-route-5's first eco variant (flat-7) read -3.2 ps on the register write
# bus into u_beam7 where the top, through the partition's view, read
# +12.5 ps. The view is written without OCV derates, which sign-off and
# flat timing apply to the partition's own clock tree (251 to 261 ps at the
# slow corner, so about 13 ps of early derate) and to its data path behind
# the pin. With ECO_VIEW_MARGIN (ps) set, each partition's core_clk pin
# takes the clock's setup uncertainty from the SDC plus that margin while
# the round repairs, so that the top's repair sees about what flat timing
# sees. It is taken off again before the SDC is written.
set view_margin_pins {}
if {[info exists ::env(ECO_VIEW_MARGIN)] && $::env(ECO_VIEW_MARGIN) > 0} {
  set stream [open $::env(TIMING_SDC)]
  set sdc_text [read $stream]
  close $stream
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]} $sdc_text -> core_uncertainty]} {
    error "eco: no core_clk setup uncertainty in $::env(TIMING_SDC)"
  }
  foreach cell [get_cells -filter "ref_name == psc_beam"] {
    lappend view_margin_pins [get_pins [get_full_name $cell]/core_clk]
  }
  set_clock_uncertainty -setup [expr {$core_uncertainty + $::env(ECO_VIEW_MARGIN)}] $view_margin_pins
  note [format "setup uncertainty %.1f ps on %d partition core_clk pins (%.1f ps in the SDC, %s ps view margin)" \
    [expr {$core_uncertainty + $::env(ECO_VIEW_MARGIN)}] [llength $view_margin_pins] $core_uncertainty $::env(ECO_VIEW_MARGIN)]
  figures "with the view margin"
}

# Detours in buffer chains: flat timing of the signed-off third round
# (flat-8) missed setup by 5.4 ps on the register write bus into u_beam7,
# whose chain of ten buffers runs from the bridge at y = 181 um to the
# partition's pin at y = 9 um but turns back once: place6180 stood at
# y = 147.7 um between its driver at 131.8 and its load at 92.6, about 32 um
# of wire for nothing, which the repair does not move. With
# ECO_STRAIGHTEN=1, a buffer or inverter whose output has less setup slack
# than the round's margin, and that stands more than 5 um outside the box of
# its driver and its loads, moves to their centroid; detailed placement
# then legalizes it and both its nets are routed again.
# The buffers are chosen here, on the slack before the repair, and moved
# after it, so that the repair, which builds its buffer trees from the
# global routes, never reads the route of a net whose pin has moved.
set detour_candidates {}
if {[info exists ::env(ECO_STRAIGHTEN)] && $::env(ECO_STRAIGHTEN)} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {5 * $dbu}]
  proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # How far a buffer stands outside the box of its driver and loads, and the
  # centroid of those pins; empty if it is no buffer on data nets or has
  # fewer than two other pins
  proc detour_of {inst} {
    if {![regexp {^(BUFx|INVx)} [[$inst getMaster] getName]]} { return {} }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} { return {} }
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} { return {} }
    if {[$in_net getSigType] eq "CLOCK" || [$out_net getSigType] eq "CLOCK"} { return {} }
    set points {}
    set driver [$in_net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend points [iterm_centre $driver]
    } else {
      foreach bterm [$in_net getBTerms] {
        lappend points [bterm_centre $bterm]
      }
    }
    foreach iterm [$out_net getITerms] {
      if {$iterm ne $output} {
        lappend points [iterm_centre $iterm]
      }
    }
    foreach bterm [$out_net getBTerms] {
      lappend points [bterm_centre $bterm]
    }
    if {[llength $points] < 2} { return {} }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lassign [iterm_centre $output] x y
    set outside [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]) \
      + max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
    set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    return [list $outside $centre_x $centre_y $in_net $out_net]
  }
  foreach inst [$block getInsts] {
    set detour [detour_of $inst]
    if {![llength $detour] || [lindex $detour 0] <= $reach} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > $setup_margin} continue
    lappend detour_candidates [list [$inst getName] $slack]
  }
  note "[llength $detour_candidates] buffers in detours with less than $setup_margin ps of setup slack"
}

if {$mend} {
  # Other pins over their limit: the net's driver, if a buffer, becomes a BUFx12f
  proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
    return $pins
  }
  set upsized 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    set driver_master [[$driver getMaster] getName]
    if {![regexp {^BUFx} $driver_master] || $driver_master eq "BUFx12f_ASAP7_75t_L"} {
      # A strong driver already: a repeater halfway along the wire
      set iterm [sta::sta_to_db_pin $pin]
      set driver_box [[$net getFirstOutput] getBBox]
      set load_box [$iterm getBBox]
      set x [expr {([$driver_box xMin] + [$driver_box xMax] + [$load_box xMin] + [$load_box xMax]) / 4}]
      set y [expr {([$driver_box yMin] + [$driver_box yMax] + [$load_box yMin] + [$load_box yMax]) / 4}]
      set slew [get_property $pin slew_max]
      set buffer_name [new_name eco_repeater_$upsized]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $buffer_name]
      set new_net [odb::dbNet_create $block ${buffer_name}_out]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $iterm connect $new_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend split_touched $net $new_net
      note [format "slew pin %s: %.1f ps, driver %s (%s), repeater %s halfway" $name $slew \
        [$driver getName] $driver_master $buffer_name]
      incr upsized
      continue
    }
    note [format "slew pin %s: %.1f ps, driver %s from %s to BUFx12f_ASAP7_75t_L" $name \
      [get_property $pin slew_max] [$driver getName] $driver_master]
    $driver setPlacementStatus PLACED
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    incr upsized
  }
  note "$upsized drivers upsized for slew"
} else {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  # Slew pins that repair_design leaves
  # The first round of top-route-6 kept wire9196/A at 364 ps against 320.
  # Each such pin gets a repeater of its own halfway along the wire from its
  # driver.
  proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
    return $pins
  }
  # Pins as report_check_types names them: a partition's bus pins by their
  # full names, since get_pins reads the brackets as a pattern
  set partition_pins [dict create]
  foreach cell [get_cells -filter "ref_name == psc_beam"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      dict set partition_pins [get_full_name $pin] $pin
    }
  }
  proc violator_pin {name} {
    global partition_pins
    if {[dict exists $partition_pins $name]} {
      return [dict get $partition_pins $name]
    }
    return [get_pins -quiet $name]
  }
  set repeaters 0
  foreach name [slew_violators] {
    set pin [violator_pin $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slew [get_property $pin slew_max]
    set driver_box [$driver getBBox]
    set load_box [$iterm getBBox]
    set x [expr {([$driver_box xMin] + [$driver_box xMax] + [$load_box xMin] + [$load_box xMax]) / 4}]
    set y [expr {([$driver_box yMin] + [$driver_box yMax] + [$load_box yMin] + [$load_box yMax]) / 4}]
    set buffer_name [new_name eco_repeater_$repeaters]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $buffer_name]
    set new_net [odb::dbNet_create $block ${buffer_name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $iterm connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend split_touched $net $new_net
    note [format "slew pin %s: %.1f ps after repair_design, repeater %s at %.1f %.1f um" $name \
      $slew $buffer_name [expr {$x / double([$block getDbUnitsPerMicron])}] \
      [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr repeaters
  }
  note "$repeaters repeaters for slew pins that repair_design left"
  if {$repeaters} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }

  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  # The setup repair builds the trees of the nets on its paths from their
  # global routes, which this session loads from the stored guides. In
  # top-route-6's fourth round it stopped on net7544 of the register write
  # bus into u_beam7 (RSZ-0074, "found route to 1 pins, expected 2"), with
  # rebuffering and without, with the net kept out by dont_touch and with
  # the net marked for rerouting. The round then repairs setup by upsizing
  # and Vt swaps alone, and says so.
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap} message]} {
    if {$message ne "RSZ-0074"} {
      error "eco: setup repair stopped: $message"
    }
    note "setup repair stopped on a net whose global route it could not read (RSZ-0074); repaired again by upsizing and Vt swaps alone"
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap"
  }
}
# Buffers in detours, chosen before the repair, move to the centroid of
# their driver and loads if they still stand more than 5 um outside it
set straightened 0
foreach candidate $detour_candidates {
  lassign $candidate name slack
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    note "detour: $name was removed by the repair"
    continue
  }
  set detour [detour_of $inst]
  if {![llength $detour] || [lindex $detour 0] <= $reach} {
    note "detour: $name no longer stands outside its nets' box"
    continue
  }
  lassign $detour outside centre_x centre_y in_net out_net
  # A centroid over a partition or an SRAM is left alone
  set covered 0
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {$centre_x > $x0 && $centre_x < $x1 && $centre_y > $y0 && $centre_y < $y1} {
      set covered 1
    }
  }
  if {$covered} {
    note [format "detour: %s left where it is, its centroid lies over a macro" $name]
    continue
  }
  lassign [$inst getLocation] old_x old_y
  $inst setPlacementStatus PLACED
  $inst setLocation $centre_x $centre_y
  lappend split_touched $in_net $out_net
  note [format "detour: %s (%s, slack %.1f ps before the repair) %.1f um outside its nets' box, moved from %.1f %.1f to %.1f %.1f um" \
    $name [[$inst getMaster] getName] $slack [expr {$outside / double($dbu)}] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
  incr straightened
}
note "$straightened buffers moved out of detours"
figures "after repair, before placement"
if {[llength $view_margin_pins]} {
  unset_clock_uncertainty -setup $view_margin_pins
  figures "after repair, without the view margin"
}
report_check_types -max_slew -violators -digits 1 > $::env(ECO_REPORT).slew_after

# Only new and resized cells move
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
note "[expr {[llength [$block getInsts]] - [dict size $existing]}] cells more than before, [dict size $changed_nets] nets touched"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every touched net are rebuilt
foreach net $split_touched {
  dict set changed_nets [$net getName] $net
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin that it finds no access point
# for, on a net that the round did not touch (u_deskew_buffer5's vector
# register in top-route-3). The router's messages are kept, the pin is read
# from them, its net's wires are taken out, and the router runs again, at
# most five times.
proc route_eco {route_args} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pin_name ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name
    if {$message ne "DRT-1231" || $attempt == 5 || $pin_name eq ""} {
      error "eco: detailed routing stopped: $message $pin_name"
    }
    # The router prints a cell's name with its brackets escaped, as the
    # database may hold it (u_apb_bridge.hold_addr\[3\]$_DFFE_PP_ in
    # top-route-5): the name is looked up as printed, then unescaped.
    set cell_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $cell_name]]
    }
    set pin_name [string map {"\\" ""} $pin_name]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 on $pin_name, whose cell is not found"
    }
    # Only the failing pin's net is taken out. A second stop on the same pin
    # ends the round, with the pin's neighbourhood in the report.
    set term_name [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 on $pin_name, whose net is not found"
    }
    set net [$iterm getNet]
    set box [$inst getBBox]
    set reach [expr {3 * [$block getDbUnitsPerMicron]}]
    set new_cells {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach
          && [$other_box yMax] > [$box yMin] - $reach && [$other_box yMin] < [$box yMax] + $reach
          && (![dict exists $::existing [$other getName]]
              || [dict get $::existing [$other getName]] ne [[$other getMaster] getName])} {
        lappend new_cells [$other getName]
      }
    }
    note [format "DRT-1231 on %s (%s at %.2f %.2f um), net %s %s by this round; new or resized cells within 3 um: %s" \
      $pin_name [[$inst getMaster] getName] [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
      [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}] [$net getName] \
      [expr {[dict exists $::changed_nets [$net getName]] ? "touched" : "not touched"}] \
      [expr {[llength $new_cells] ? [join $new_cells ", "] : "none"}]]
    if {[info exists last_pin] && $last_pin eq $pin_name} {
      error "eco: DRT-1231 on $pin_name again after its net was routed anew"
    }
    set last_pin $pin_name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    note "DRT-1231 on $pin_name: net [$net getName] taken out, routing again"
  }
}

set route_args [list -verbose 1 -output_drc [file join $::env(ECO_OUT) eco_route_drc.rpt]]
route_eco $route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_eco $route_args
}
check_antennas
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}


filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db [file join $::env(ECO_OUT) 5_route.odb]
orfs_write_sdc [file join $::env(ECO_OUT) 5_route.sdc]
close $report
