# Clock entry at the pins: a buffer beside the core_clk pin and one beside
# the lane_rclk pin
#
# The tree builder moves each clock multiplexer to the middle of its tree,
# about 105 um from the core_clk pin and 25 um from the lane_rclk pin.
# Fed straight from the pin, the core_clk wire (about 2.2 kOhm and 20 fF)
# reached the top only as the pin's capacitance in the partition's timing
# view, so the top's driver saw a lumped load, and setup into the partition
# read up to 9.5 ps better through the view than flat (runs/views_2.rst). A
# buffer whose input pin lies within 12 um of the pin leaves the top a load
# that the view gives exactly, and drives the wire inside the partition,
# where the view counts it. Placed at the core's east edge, among the port
# buffers of the 380 east pins, it left global routing 50 overflows there
# (beam-route-4, first try), so it stands 8 um inside. The lane pin's wire
# is shorter but over 20 um, so it gets a buffer of its own too. Moved
# beside its pin instead, the lane multiplexer went back to the middle of
# the lane tree in the tree step (beam-route-6).
#
# scan_clk keeps its direct connection: buffered as well, it fed both root
# multiplexers through a tree of its own, and hold repair after the tree
# stopped at -127.6 ps on lane_word[4] (RSZ-0064, beam-route-4, second try).
#
# Sourced by post_place.tcl before the detailed placement that legalizes the
# buffers and the global connection that gives them their supplies. Timing
# repair leaves clock nets alone, so nothing here needs a do-not-touch.

set ::cp_block [ord::get_db_block]
set ::cp_core [$::cp_block getCoreArea]
set cp_dbu [$::cp_block getDbUnitsPerMicron]

proc cp_pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ::cp_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$::cp_master eq "NULL"} {
  error "clock_ports: no BUFx12f_ASAP7_75t_L"
}

# A BUFx12f between a clock pin and its one load, its left edge at x (dbu)
proc cp_buffer {port x} {
  global cp_block cp_master cp_core
  set bterm [$cp_block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "clock_ports: $port has [llength $loads] loads, one expected"
  }
  set inst [odb::dbInst_create $cp_block $cp_master clock_port_$port]
  set out [odb::dbNet_create $cp_block clock_port_${port}_out]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  [lindex $loads 0] connect $out
  lassign [cp_pin_centre $bterm] pin_x pin_y
  set height [$cp_master getHeight]
  set y [expr {min(max($pin_y - $height / 2, [$cp_core yMin]), [$cp_core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "clock_ports: $port feeds [[[lindex $loads 0] getInst] getName] through clock_port_$port"
}

# core_clk 8 um inside the core's east edge, lane_rclk 1 um inside its west edge
cp_buffer core_clk [expr {[$::cp_core xMax] - int(8.0 * $cp_dbu) - [$::cp_master getWidth]}]
cp_buffer lane_rclk [expr {[$::cp_core xMin] + int(1.0 * $cp_dbu)}]
