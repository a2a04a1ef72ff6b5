# Keep-outs, well taps and end caps of psc_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout $::env(MACRO_KEEPOUT)

# Keep-outs around macros
# A hard placement blockage rings every partition and SRAM. It is made here
# rather than with the macros because the macro placer refuses blockages.
set pad [expr {round($keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
    [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
}

# Channels between partitions carry no signal, and the keep-outs leave less
# than a row in them: a hard blockage over each, from keep-out to keep-out,
# keeps top cells out.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
for {set i 1} {$i < [llength $partition_boxes]} {incr i} {
  lassign [lindex $partition_boxes [expr {$i - 1}]] lower_bottom lower_top x_min x_max
  lassign [lindex $partition_boxes $i] upper_bottom
  odb::dbBlockage_create $block [expr {$x_min - $pad}] $lower_top [expr {$x_max + $pad}] $upper_bottom
}
puts "tapcell.tcl: [expr {[llength $partition_boxes] - 1}] channels blocked"

# Ends of the stack and the lane strip
# The rows north and south of the stack, over the partitions, are too far from
# the band for any top cell, so a soft blockage covers them. It is soft
# because those rows keep their taps (sign-off counts a row without one) and
# detailed placement rejects a cell on a hard-blocked site (DPL-0033). The
# lane strip
# takes the lane port buffers, which the flow adds after global placement,
# but global placement spilled a few gates of the register read mux there,
# 190 um from their partition pins and their bridge (-126 ps after the tree),
# so the strip is blocked, after the taps, until global placement ends
# (flow/psc_top/post_global_place.tcl removes it).
set stack_bottom [lindex [lindex $partition_boxes 0] 0]
set stack_top [lindex [lindex $partition_boxes end] 1]
lassign [lindex $partition_boxes 0] - - stack_left stack_right
set core [$block getCoreArea]
set end_boxes [list \
  [list [expr {$stack_left - $pad}] [$core yMin] [expr {$stack_right + $pad}] [expr {$stack_bottom - $pad}]] \
  [list [expr {$stack_left - $pad}] [expr {$stack_top + $pad}] [expr {$stack_right + $pad}] [$core yMax]]]
foreach end $end_boxes {
  lassign $end x0 y0 x1 y1
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# Taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keepout \
  -halo_width_y $keepout

set lane_strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$stack_left - $pad}] [$core yMax]]
puts "tapcell.tcl: stack ends blocked for global placement, lane strip blocked until it ends"
