# Pin placement of the stripe: the lane on the west edge, everything else east

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Ports of one interface in bit order, from a list of name patterns
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    if {![llength $matched]} {
      error "pins.tcl: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Every stride-th track of each layer within the core's height, north first
proc edge_slots {layers stride} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set index 0
    foreach y [$grid getGridY] {
      if {$y > [$core yMin] && $y < [$core yMax] && $index % $stride == 0} {
        lappend slots [list $y $layer_name]
      }
      incr index
    }
  }
  return [lsort -integer -decreasing -index 0 $slots]
}

# Spread the ports evenly over the slots, keeping their order from the north.
# Every other track is used where the ports fit on them, so that a pin has a
# free track on each side; otherwise every track.
proc place_edge {names layers x_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set stride 2
  set slots [edge_slots $layers $stride]
  if {$count > [llength $slots]} {
    set stride 1
    set slots [edge_slots $layers $stride]
  }
  if {$count > [llength $slots]} {
    error "pins.tcl: $count pins for [llength $slots] tracks on $layers"
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] y layer_name
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    place_pin -pin_name [lindex $names $i] -layer $layer_name \
      -location [list $x_um [expr {$y / double($dbu)}]] \
      -pin_size [list 0.5 $width] -force_to_die_boundary
  }
  puts "pins.tcl: $count pins on $layers at x = $x_um, [llength $slots] slots at every ${stride} track(s)"
}

# Pin centres half a pin length inside the die edge
set west_x [expr {[$die xMin] / double($dbu) + 0.25}]
set east_x [expr {[$die xMax] / double($dbu) - 0.25}]

# West edge: the lane
set west [ports_in_order {lane_rclk lane_rst_n lane_ready lane_word*}]
place_edge $west {M4} $west_x

# East edge: broadcast vector by beam, assembled symbol, precoded symbol,
# register port, control, scan and test
set east [ports_in_order {
  vec_data* vec_mark vec_valid
  asm_data* asm_valid
  pre_sym* pre_valid
  reg_sel reg_write reg_addr* reg_wdata* reg_rdata* reg_error
  core_clk core_rst_n slot_start asm_start asm_enable coef_commit coef_armed beam_index*
  scan_clk test_mode scan_en scan_in* scan_out*
}]
place_edge $east {M4 M6} $east_x

# Every port must have found its place
set placed [concat $west $east]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed $name] < 0} {
    error "pins.tcl: port $name has no place in the pin order"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "pins.tcl: a port is listed twice in the pin order"
}
