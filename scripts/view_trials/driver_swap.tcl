# Trial case (views-2): the top's driver of each partition's core_clk pin
# becomes the cell VIEW_TRIAL_CELL names, on the netlist as read. Sourced in
# the view session (through view_side.tcl) and as FLAT_REFERENCE_CASE in the
# flat session, after the parasitics and before the constraints; the routed
# parasitics stay those of the driver that was there.
if {[info exists ::env(VIEW_TRIAL_CELL)] && $::env(VIEW_TRIAL_CELL) ne ""} {
  set trial_cell [get_lib_cells */$::env(VIEW_TRIAL_CELL)]
  if {![llength $trial_cell]} {
    error "driver_swap: no cell $::env(VIEW_TRIAL_CELL)"
  }
  set trial_count 0
  foreach pin [get_pins u_beam*/core_clk] {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      if {[get_property $driver is_hierarchical]} continue
      set inst [get_cells -of_objects $driver]
      puts "driver_swap: [get_full_name $pin] driver [get_full_name $inst] [get_property $inst ref_name] -> $::env(VIEW_TRIAL_CELL)"
      replace_cell $inst $trial_cell
      incr trial_count
    }
  }
  if {$trial_count != 8} {
    error "driver_swap: $trial_count drivers swapped, 8 expected"
  }
}
