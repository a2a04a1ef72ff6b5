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
# split the long nets into the partitions), and the flow's variables.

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

# A new cell's name, with the round's variant appended where an earlier
# round has taken it
proc new_name {base} {
  if {[[ord::get_db_block] findInst $base] eq "NULL"} {
    return $base
  }
  return ${base}_[file tail $::env(ECO_OUT)]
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

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
figures "after repair, before placement"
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
# register in top-route-3). The router's messages are kept, the pin's cell is
# read from them, the wires of every net on that cell are taken out, and the
# router runs again, at most five times.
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
    # A second stop on the same pin clears the cell's neighbours within 3 um too
    set cells [list $inst]
    if {[info exists last_pin] && $last_pin eq $pin_name} {
      set box [$inst getBBox]
      set reach [expr {3 * [$block getDbUnitsPerMicron]}]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach
            && [$other_box yMax] > [$box yMin] - $reach && [$other_box yMin] < [$box yMax] + $reach
            && ![[$other getMaster] isBlock]} {
          lappend cells $other
        }
      }
    }
    set last_pin $pin_name
    set cleared 0
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    note "DRT-1231 on $pin_name: $cleared nets of [llength $cells] cells taken out, routing again"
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
