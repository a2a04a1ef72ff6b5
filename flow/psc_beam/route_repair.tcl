# Slew and capacitance repair on the routed partition
#
# beam-route-4 came out of detailed routing with 41 pins over sign-off's
# 320 ps slew limit at the slow corner, 40 of them loads of one net of 108
# loads that the router took longer than global routing had estimated
# (runs/views_2.rst). The routed partition is extracted here, and every net
# within the repair's margin of a limit is buffered by repair_design. The new
# and resized cells are placed with every other cell held, the nets whose pins
# changed are routed again, and the stage goes on to fill and the final report
# as before. A partition with no such net is left as it is.
#
# Sourced by the detailed routing stage after the router (POST_DETAIL_ROUTE_TCL).

set rr_block [ord::get_db_block]
set rr_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
set rr_margin [expr {[info exists ::env(ROUTE_REPAIR_MARGIN)] ? $::env(ROUTE_REPAIR_MARGIN) : 10}]

# Extraction runs in a session of its own on a copy of the routed database:
# extracted in this session, the router that followed stopped (a crash in
# its guide query, seen twice on a copy of release 1.1's partition). The
# copy stays behind if the repair fails, so that it can start again there.
set rr_copy $::env(RESULTS_DIR)/5_2_route_repair.odb
set rr_script $::env(RESULTS_DIR)/5_2_route_repair.tcl
write_db $rr_copy
set stream [open $rr_script w]
puts $stream [list read_db $rr_copy]
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
puts $stream [list write_spef $rr_spef]
close $stream
exec openroad -no_init -no_splash -exit $rr_script >@ stdout 2>@ stderr
read_spef $rr_spef

# The cells and their masters before the repair
set rr_before [dict create]
foreach inst [$rr_block getInsts] {
  dict set rr_before [$inst getName] [[$inst getMaster] getName]
}

# The global router's layers and the repair's cells as the flow's global
# routing stage sets them (the platform pads no cells for detailed
# placement): without the layers, the incremental route laid guides on M7
# and the router stopped on them
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
repair_design -slew_margin $rr_margin -cap_margin $rr_margin -match_cell_footprint

set rr_changed {}
foreach inst [$rr_block getInsts] {
  set name [$inst getName]
  if {![dict exists $rr_before $name] || [dict get $rr_before $name] ne [[$inst getMaster] getName]} {
    lappend rr_changed $inst
  }
}
puts "route_repair: [llength $rr_changed] cells added or resized at a margin of $rr_margin%"

if {[llength $rr_changed]} {
  # Only the new and resized cells move
  set rr_held {}
  foreach inst [$rr_block getInsts] {
    if {$inst in $rr_changed} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend rr_held $inst
    }
  }
  detailed_placement
  foreach inst $rr_held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Nets on the changed cells lose their wires and are routed again
  set rr_nets [dict create]
  foreach inst $rr_changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set rr_nets [$net getName] $net
    }
  }
  dict for {name net} $rr_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "route_repair: [dict size $rr_nets] nets routed again"

  # The router can stop with DRT-1231 on a pin beside the new cells that it
  # finds no access point for (an SE pin of a buffer entry, on the copy of
  # release 1.1's partition). That pin's net loses its wires and the router
  # runs again, at most five times.
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::all_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set pin_name ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name
    if {$message ne "DRT-1231" || $attempt == 5 || $pin_name eq ""} {
      error "route_repair: detailed routing stopped: $message $pin_name"
    }
    # The router prints the cell's name as the database may hold it, with
    # its brackets escaped, so it is looked up as printed, then unescaped
    set split [string last / $pin_name]
    set cell_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$rr_block findInst $cell_name]
    if {$inst eq "NULL"} {
      set inst [$rr_block findInst [string map {"\\" ""} $cell_name]]
    }
    if {$inst eq "NULL"} {
      error "route_repair: DRT-1231 on $pin_name, whose cell is not found"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route_repair: DRT-1231 on $pin_name, net [$net getName] taken out, routing again"
  }
} else {
  global_route -end_incremental
}

file delete $rr_spef $rr_copy $rr_script
