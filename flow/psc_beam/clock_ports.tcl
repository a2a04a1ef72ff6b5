# Clock entry at the pins: a buffer beside the core_clk pin, the lane
# multiplexer beside the lane_rclk pin
#
# Global placement puts the core_clk multiplexer near the middle of its tree,
# about 105 um west of the pin. Fed straight from the pin, that wire (about
# 2.2 kOhm and 20 fF) reached the top only as the pin's capacitance in the
# partition's timing view, so the top's driver saw a lumped load, and setup
# into the partition read up to 9.5 ps better through the view than flat
# (runs/views_2.rst). A buffer whose input pin lies within 12 um of the pin
# leaves the top a load that the view gives exactly, and drives the wire
# inside the partition, where the view counts it. Placed at the core's edge,
# among the port buffers of the 380 east pins, it left global routing 50
# overflows there (beam-route-4, first try), so it stands a few um inside.
#
# The lane multiplexer stood 25 um from the lane_rclk pin. It is moved beside
# the pin instead of being buffered, since a buffer would add its delay to
# the lane tree, and every lane input pads that tree's insertion.
#
# scan_clk keeps its direct connection: buffered as well, it fed both root
# multiplexers through a tree of its own, and hold repair after the tree
# stopped at -127.6 ps on lane_word[4] (RSZ-0064, beam-route-4, second try).
#
# Sourced by post_place.tcl before the detailed placement that legalizes the
# cells and the global connection that gives the buffer its supplies. Timing
# repair leaves clock nets alone, so nothing here needs a do-not-touch.

set cp_block [ord::get_db_block]
set cp_dbu [$cp_block getDbUnitsPerMicron]
set cp_core [$cp_block getCoreArea]

proc cp_pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# core_clk: a BUFx12f ahead of the multiplexer, its left edge this far (um)
# inside the core's east edge
set cp_inset 8.0
set cp_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$cp_master eq "NULL"} {
  error "clock_ports: no BUFx12f_ASAP7_75t_L"
}
set bterm [$cp_block findBTerm core_clk]
set net [$bterm getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {![llength $loads]} {
  error "clock_ports: core_clk has no load"
}
set inst [odb::dbInst_create $cp_block $cp_master clock_port_core_clk]
set out [odb::dbNet_create $cp_block clock_port_core_clk_out]
$out setSigType CLOCK
[$inst findITerm A] connect $net
[$inst findITerm Y] connect $out
foreach iterm $loads {
  $iterm connect $out
}
lassign [cp_pin_centre $bterm] pin_x pin_y
set x [expr {[$cp_core xMax] - int($cp_inset * $cp_dbu) - [$cp_master getWidth]}]
set y [expr {$pin_y - [$cp_master getHeight] / 2}]
$inst setLocation $x $y
$inst setPlacementStatus PLACED
puts "clock_ports: core_clk feeds [llength $loads] loads through clock_port_core_clk"

# lane_rclk: the multiplexer beside the pin, on the rows just inside the
# core's west edge
set bterm [$cp_block findBTerm lane_rclk]
set mux ""
foreach iterm [[$bterm getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    if {$mux ne ""} {
      error "clock_ports: lane_rclk has more than one load"
    }
    set mux [$iterm getInst]
  }
}
if {$mux eq "" || ![string match u_lane_clock_mux* [$mux getName]]} {
  error "clock_ports: lane_rclk does not feed the lane clock multiplexer alone"
}
lassign [cp_pin_centre $bterm] pin_x pin_y
set x [expr {[$cp_core xMin] + int(1.0 * $cp_dbu)}]
set y [expr {min($pin_y, [$cp_core yMax] - [[$mux getMaster] getHeight]) - [[$mux getMaster] getHeight] / 2}]
$mux setLocation $x $y
$mux setPlacementStatus PLACED
puts "clock_ports: [$mux getName] moved beside the lane_rclk pin"
