# Early SRAM clocks
#
# Sourced by cts_post.tcl once each SRAM clock pin hangs on its nearest leaf
# of the register tree. On a leaf, the SRAM is clocked with the registers that
# drive its inputs, and its 50 ps input hold took about five hold buffers a
# pin, most of the top's 3,375 (top-route-2). Each SRAM therefore gets a clock
# buffer of its own beside its pin, fed from a net higher up the tree, one
# level a round, until the worst hold slack over its input pins, before any
# repair, reaches the target at every corner. An earlier clock also gives the
# 218 ps read path more time, and costs the write side setup, which has
# hundreds of ps to spare; a level that would leave less than the setup floor
# is not taken.

set sram_block [ord::get_db_block]
set sram_dbu [$sram_block getDbUnitsPerMicron]
set sram_clock_master BUFx4_ASAP7_75t_L
set sram_hold_target 20.0
set sram_setup_floor 100.0
set sram_rounds 6

proc sram_input_slack {inst_name kind} {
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

proc sram_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# Net that feeds the driver of a clock net, if the driver is a buffer
proc sram_parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL" || [[$driver getInst] findITerm Y] eq "NULL"} {
    return ""
  }
  set parent [$input getNet]
  return [expr {$parent eq "NULL" ? "" : $parent}]
}

# Own buffer beside each SRAM clock pin, on the pin's present leaf net
set sram_taps [dict create]
foreach cell [get_cells -filter "ref_name == fakeram_256x64"] {
  set name [get_full_name $cell]
  set inst [$sram_block findInst $name]
  set clock_iterm [$inst findITerm clk]
  set leaf_net [$clock_iterm getNet]
  set box [$clock_iterm getBBox]
  set buffer_name sram_clock_[string map {. _ / _} $name]
  set buffer [odb::dbInst_create $sram_block [[ord::get_db] findMaster $sram_clock_master] $buffer_name]
  set output_net [odb::dbNet_create $sram_block ${buffer_name}_out]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $output_net
  $clock_iterm connect $output_net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set sram_taps $name [dict create buffer $buffer net $leaf_net level 0 done 0]
}

sram_update
dict for {name tap} $sram_taps {
  dict set sram_taps $name hold [sram_input_slack $name slack_min]
  dict set sram_taps $name setup [sram_input_slack $name slack_max]
  puts [format "sram_clock: %s on its leaf: input hold %.1f ps, setup %.1f ps" \
    $name [dict get $sram_taps $name hold] [dict get $sram_taps $name setup]]
}

# One level up a round for every SRAM short of the hold target
for {set round 0} {$round < $sram_rounds} {incr round} {
  set moved {}
  dict for {name tap} $sram_taps {
    if {[dict get $tap done] || [dict get $tap hold] >= $sram_hold_target} continue
    set parent [sram_parent_net [dict get $tap net]]
    if {$parent eq ""} {
      dict set sram_taps $name done 1
      continue
    }
    [[dict get $tap buffer] findITerm A] connect $parent
    dict set sram_taps $name previous [dict get $tap net]
    dict set sram_taps $name net $parent
    dict set sram_taps $name level [expr {[dict get $tap level] + 1}]
    lappend moved $name
  }
  if {![llength $moved]} break

  sram_update
  set reverted {}
  foreach name $moved {
    set hold [sram_input_slack $name slack_min]
    set setup [sram_input_slack $name slack_max]
    if {$setup < $sram_setup_floor} {
      set tap [dict get $sram_taps $name]
      [[dict get $tap buffer] findITerm A] connect [dict get $tap previous]
      dict set sram_taps $name net [dict get $tap previous]
      dict set sram_taps $name level [expr {[dict get $tap level] - 1}]
      dict set sram_taps $name done 1
      lappend reverted $name
      continue
    }
    dict set sram_taps $name hold $hold
    dict set sram_taps $name setup $setup
  }
  if {[llength $reverted]} {
    sram_update
  }
}

dict for {name tap} $sram_taps {
  puts [format "sram_clock: %s fed %d levels above its leaf from %s: input hold %.1f ps, setup %.1f ps" \
    $name [dict get $tap level] [[dict get $tap net] getName] \
    [sram_input_slack $name slack_min] [sram_input_slack $name slack_max]]
}
