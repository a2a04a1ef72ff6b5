# Pin regions of psc_top, for the flow's own pin placement

set block [ord::get_db_block]

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

proc partition_of {beam} {
  foreach cell [get_cells -filter "ref_name == psc_beam"] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp -all -inline {\d+} [$inst getName]] eq $beam} {
      return $inst
    }
  }
  error "pins.tcl: no partition of beam $beam"
}

set die [$block getDieArea]
set die_top [to_um [$die yMax]]

# Lanes on the west edge
# Each lane faces its own partition, in lane order from the north, with its
# lane_ready among its own pins.
for {set k 0} {$k < 8} {incr k} {
  set box [[partition_of $k] getBBox]
  set names [concat lane_rclk$k lane_rst_n$k [port_names lane_word$k*] lane_ready$k]
  set_io_pin_constraint -pin_names $names \
    -region left:[to_um [$box yMin]]-[to_um [$box yMax]]
}

# Beam outputs on the east edge, each beside its partition
for {set k 0} {$k < 8} {incr k} {
  set box [[partition_of $k] getBBox]
  set_io_pin_constraint -pin_names [port_names beam_sym$k*] \
    -region right:[to_um [$box yMin]]-[to_um [$box yMax]]
}

# Core clock, reset and slot strobe at the centre of the east edge
set centre [expr {$die_top / 2.0}]
set_io_pin_constraint -pin_names {core_clk core_rst_n uc_sync} \
  -region right:[expr {$centre - 1.5}]-[expr {$centre + 1.5}]

# APB and test on the north edge, above the band
set band_left [to_um [[[partition_of 0] getBBox] xMax]]
set north [concat pclk presetn psel penable pwrite [port_names paddr*] [port_names pwdata*] \
  [port_names prdata*] pready pslverr scan_clk test_mode scan_en \
  [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -pin_names $north \
  -region top:$band_left-[to_um [$die xMax]]
