# After the clock tree: SRAM clocks, clock balance, pclk root delay, port budgets and timing repair

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TIMING_SDC)

# A buffer placed at x y (um) between a driving net and a new net
proc clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# SRAM clocks
# Each macro's clock pin joins the register tree's leaf whose buffer stands
# nearest the pin, so that the macro is clocked about when the registers that
# drive its inputs are. Fed from a branch further up instead, its clock came
# 100 ps late at the fast corner, over the branch's long wire.
set dbu [$block getDbUnitsPerMicron]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk_root_regs [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
dict for {name original} $::sram_clock_net {
  set clock_iterm [[$block findInst $name] findITerm clk]
  set pin_box [$clock_iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach inst $leaf_buffers {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $clock_iterm connect $leaf_net
  puts [format "cts_post: %s clock on %s, %.1f um from its buffer (was %s)" \
    $name [$leaf_net getName] [expr {$nearest_distance / double($dbu)}] $original]
}

# Each SRAM on a buffer of its own
source [file join [file dirname [info script]] sram_clock.tcl]

# Leaves of the register tree, and the partitions' clock pins against the
# top's registers
source [file join [file dirname [info script]] clock_balance.tcl]

# SRAMs early, their launch registers late, uc_sync at the port reference
source [file join [file dirname [info script]] clock_schedule.tcl]

# pclk root delay
# In shift and capture scan_clk reaches the pclk registers through the pclk
# multiplexer and its short tree, and the core_clk registers through the core
# tree, about 300 ps later at the slow corner. Capture paths between the two
# groups would then need hold buffers by the hundred, so the pclk root gets
# buffers until its registers' mean scan_clk arrival at the fast corner, where
# hold binds, is no earlier than the core registers'. In func the two clocks
# are unrelated and every pclk budget counts from its own mean arrival, so the
# delay costs nothing there. Counted at the slow corner, the chain left the
# pclk registers 53.6 ps late at the fast corner on the routed top, and 356
# hold buffers padded paths that the first ECO round then relieved by taking
# buffers out (top-route-9, runs/hold_count_2.rst).
estimate_parasitics -placement

proc fast_mean_arrival {clock} {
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
  if {$count == 0} {
    error "cts_post: no $clock register has a scan_clk arrival at the fast corner"
  }
  return [expr {$sum / $count}]
}

proc pclk_gap {} {
  sta::worst_slack_cmd min
  return [expr {[fast_mean_arrival core_clk] - [fast_mean_arrival pclk]}]
}

set pclk_root_buffer [[[$block findNet pclk_root] getFirstOutput] getInst]
set gap [pclk_gap]
puts [format "cts_post: core registers' mean scan_clk arrival %.1f ps after pclk's at the fast corner" $gap]
set delay_index 0
while {$gap > 0.0 && $delay_index < 30} {
  # The new buffer takes every load of pclk_root, next to the tree's root buffer
  set root_net [$block findNet pclk_root]
  set loads [list]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set location [$pclk_root_buffer getLocation]
  set dbu [$block getDbUnitsPerMicron]
  set output_net [clock_buffer pclk_delay_$delay_index BUFx4_ASAP7_75t_L \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $root_net]
  foreach iterm $loads {
    $iterm connect $output_net
  }
  incr delay_index
  estimate_parasitics -placement
  set gap [pclk_gap]
}
puts [format "cts_post: %d pclk root buffers, gap now %.1f ps" $delay_index $gap]

# Port budgets against the built tree, then the repair that the stage skipped
source [file join [file dirname [info script]] .. common post_cts.tcl]
