# A clock buffer beside the core_clk pin, ahead of the clock multiplexer
#
# The multiplexer that selects core_clk or scan_clk stood about 105 um west
# of the two pins once the tree was built. Unbuffered, the core_clk pin fed
# that wire (about 2.2 kOhm and 20 fF at the slow corner) directly,
# and the partition's timing view can only give it as the pin's capacitance:
# the top's driver then saw a lumped load instead of the wire's RC, and setup
# into the partition read up to 9.5 ps better through the view than flat
# (flat-11). With the wire's capacitance scaled to 5% in a trial of the same
# netlists, the view read 0.2 to 27.5 ps worse than flat, never better
# (views-2). A buffer at the pin leaves the top a load that a view can give
# exactly, and drives the wire inside the partition, where the view counts it.
#
# scan_clk keeps its direct connection: buffered as well, it fed both root
# multiplexers through a tree of its own, and hold repair after the tree
# stopped at -127.6 ps on lane_word[4] (RSZ-0064). Shift timing has hundreds
# of ps of setup margin at the top, so the view's error on that pin matters
# less.
#
# Sourced by post_place.tcl before the detailed placement that legalizes it
# and the global connection that gives it its supplies. Timing repair leaves
# clock nets alone, so the buffers need no do-not-touch (which would also
# keep them out of global_connect, ODB-0383).

set cp_block [ord::get_db_block]
set cp_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$cp_master eq "NULL"} {
  error "clock_ports: no BUFx12f_ASAP7_75t_L"
}
set cp_width [$cp_master getWidth]
# Distance (um) from the core's east edge: placed at the edge, among the
# port buffers of the 380 east pins, the two buffers left global routing 50
# overflows at the pins (GRT-0116).
set cp_inset 10.0
foreach cp_port {core_clk} {
  set bterm [$cp_block findBTerm $cp_port]
  if {$bterm eq "NULL"} {
    error "clock_ports: no port $cp_port"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "clock_ports: $cp_port has no load"
  }
  set inst [odb::dbInst_create $cp_block $cp_master clock_port_$cp_port]
  set out [odb::dbNet_create $cp_block clock_port_${cp_port}_out]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $loads {
    $iterm connect $out
  }
  set box [$bterm getBBox]
  set x [expr {[[$cp_block getCoreArea] xMax] - int($cp_inset * [$cp_block getDbUnitsPerMicron]) - $cp_width}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "clock_ports: $cp_port feeds [llength $loads] loads through clock_port_$cp_port"
}
