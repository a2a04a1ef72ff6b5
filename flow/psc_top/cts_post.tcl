# After the clock tree: SRAM clocks, port budgets and timing repair

# SRAM clock pins
# Each macro's clock pin joins the leaf net that clocks most of the registers
# taking its read data, so that the macro and its read registers share a leaf.
set block [ord::get_db_block]
dict for {name original} $::sram_clock_net {
  set votes [dict create]
  foreach pin [get_fanout -from [get_pins $name/rd_out*] -flat -endpoints_only] {
    set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] 0]
    if {$clock_pin ne ""} {
      dict incr votes [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
    }
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [[$block findInst $name] findITerm clk] connect [$block findNet $leaf]
  puts "cts_post: $name clock on $leaf (was $original)"
}

# Port budgets against the built tree, then the repair that the stage skipped
source [file join [file dirname [info script]] .. common post_cts.tcl]
