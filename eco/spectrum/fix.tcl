# Spectrum ECO: the last setup misses, fixed on the routed and extracted partition
#
# Environment: SPECTRUM_FROM (the routed repair's variant, also RESULTS_DIR),
# SPECTRUM_OUT (the final variant's results) and SPECTRUM_REPORT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SPECTRUM_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "spectrum: $text"
}

proc read_names {file} {
  set stream [open $file]
  set names [dict create]
  foreach line [split [read $stream] "\n"] {
    if {$line ne "" && ![string match FILLER_* $line]} {
      dict set names $line 1
    }
  }
  close $stream
  return $names
}

set new_cells [read_names [file join $::env(SPECTRUM_FROM) new_cells.txt]]

set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(SPECTRUM_FROM) 6_final.spef]
}
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off read the register port's paths within 3 ps of this session's
# timing (-8.5 against -6.0 ps on spectrum-3, -0.2 against -1.1 ps after the
# second fix), so 15 ps here leaves about 12 ps there.
set target 15.0
set hold_target $::env(HOLD_SLACK_MARGIN)
set slow_edge 50.0
set long_wire 20.0

proc endpoint_slack {pin} {
  return [get_property $pin slack_max]
}

proc worst_paths {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $::target -sort_by_slack] {
    lappend found [list [$path_end pin] [[$path_end path] pins]]
  }
  return $found
}

proc figures {label} {
  note [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance pins over" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc hold_at {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {abs($slack) < 1e20 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

figures "routed repair"
set paths [worst_paths]
foreach path $paths {
  lassign $path end pins
  note [format "under %.0f ps: %s at %.1f ps" $target [get_full_name $end] [endpoint_slack $end]]
}

# Vt swaps along each path, from the start point
# A swap stands if it raises the endpoint's slack and leaves the cell's hold
# slack at or above the flow's margin. Each round takes the paths again,
# since a swap can move an endpoint's worst path onto other cells.
set swapped [dict create]
for {set round 0} {$round < 4} {incr round} {
  set count [dict size $swapped]
  foreach path [worst_paths] {
    lassign $path end pins
    foreach pin [lreverse $pins] {
      if {[endpoint_slack $end] >= $target} break
      if {[string first / [get_full_name $pin]] < 0} continue
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [dict exists $swapped [$inst getName]]} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> function flavor]} continue
      set faster [expr {$flavor eq "L" ? "R SL" : "SL"}]
      set before [endpoint_slack $end]
      foreach target_flavor $faster {
        set candidate ${function}_ASAP7_75t_$target_flavor
        if {[get_lib_cells -quiet */$candidate] eq ""} continue
        replace_cell $cell $candidate
        set after [endpoint_slack $end]
        if {$after > $before + 0.05 && [hold_at $inst] >= $hold_target} {
          dict set swapped [$inst getName] [list $master $candidate]
          note [format "%s %s to %s: %s from %.1f to %.1f ps" [$inst getName] $master $candidate \
            [get_full_name $end] $before $after]
          break
        }
        replace_cell $cell $master
      }
    }
  }
  if {[dict size $swapped] == $count} break
}
note "[dict size $swapped] cells swapped to a faster Vt"
figures "after the Vt swaps"

# New gates behind taps
# A tap costs its loads about 20 ps. Every new pin behind a tap that is under
# the target goes onto the tapped net itself, if that net's other loads keep
# the target, since the net then carries the gate's pin and wire as well.
set bypassed {}
foreach tap [get_cells spectrum_tap_*] {
  set tap_input [get_pins -of_objects $tap -filter "direction == input"]
  set tap_output [get_pins -of_objects $tap -filter "direction == output"]
  set tapped [get_nets -of_objects $tap_input]
  set others 1e30
  foreach other [get_pins -of_objects $tapped -filter "direction == input"] {
    if {[get_full_name $other] ne [get_full_name $tap_input]} {
      set others [expr {min($others, [get_property $other slack_max])}]
    }
  }
  foreach load [get_pins -of_objects [get_nets -of_objects $tap_output] -filter "direction == input"] {
    set slack [get_property $load slack_max]
    if {$slack >= $target} continue
    set name [get_full_name $load]
    if {$others < $target} {
      note [format "%s at %.1f ps stays behind its tap: the tapped net's other loads are at %.1f ps" $name $slack $others]
      continue
    }
    lappend bypassed $name
    note [format "%s at %.1f ps goes onto %s, whose other loads are at %.1f ps" $name $slack \
      [get_full_name $tapped] $others]
  }
}

# Slow edges of new cells
set buffered {}
foreach path [worst_paths] {
  lassign $path end pins
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0 || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $new_cells [$inst getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew < $slow_edge} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set far 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found load_x load_y
      set far [expr {max($far, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
    }
    if {$far < $long_wire || [lsearch -exact $buffered [$net getName]] >= 0} continue
    lappend buffered [$net getName]
    note [format "%s/%s: %.1f ps edge onto %s, loads up to %.1f um away" [$inst getName] \
      [get_property $pin lib_pin_name] $slew [$net getName] $far]
  }
}

# Fill comes out, and only the new buffers move
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set changed_nets [dict create]
proc changed {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::changed_nets [$net getName] $net
  }
}

foreach name $bypassed {
  set load [sta::sta_to_db_pin [get_pins $name]]
  set tap [[[$load getNet] getFirstOutput] getInst]
  set tapped [[$tap findITerm A] getNet]
  changed [$load getNet]
  changed $tapped
  $load disconnect
  $load connect $tapped
  set output [[$tap findITerm Y] getNet]
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    note "[$tap getName] feeds nothing now and is removed"
    dict unset changed_nets [$output getName]
    dict unset new_cells [$tap getName]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $output
  }
}

set index 0
foreach name $buffered {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets [$net getName]] \
    -buffer_name spectrum_fix_$index -net_name spectrum_fix_net_$index \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]]
  dict set new_cells [$buffer getName] 1
  note "[$buffer getName] drives [$net getName]"
  foreach iterm [$buffer getITerms] {
    changed [$iterm getNet]
  }
  incr index
}
note "[llength $bypassed] gates moved off their taps, $index buffers inserted"

set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept_cells $inst
  }
}
detailed_placement
foreach inst $kept_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the ECO did not touch: that net's wires come out and it runs again.
proc route_fix {} {
  set arguments [list -verbose 1 -output_drc [file join $::env(SPECTRUM_OUT) spectrum_route_drc.rpt]]
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pin_name ""
    regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name
    if {$message ne "DRT-1231" || $attempt == 5 || $pin_name eq ""} {
      error "spectrum: detailed routing stopped: $message $pin_name"
    }
    set split [string last / $pin_name]
    set inst [$::block findInst [string map {"\\" ""} [string range $pin_name 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "spectrum: DRT-1231 on $pin_name, whose cell is not found"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    note "DRT-1231 on $pin_name: net [$net getName] taken out, routing again"
  }
}

if {[dict size $changed_nets]} {
  route_fix
}
if {![design_is_routed]} {
  error "spectrum: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db [file join $::env(SPECTRUM_OUT) 5_route.odb]
orfs_write_sdc [file join $::env(SPECTRUM_OUT) 5_route.sdc]

# Timing on this session's own extraction
# The database is written first, because the extraction orders its wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(SPECTRUM_OUT) fix.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
figures "fixed and extracted"
foreach path $paths {
  lassign $path end pins
  note [format "fixed: %s at %.1f ps" [get_full_name $end] [endpoint_slack $end]]
}

set list [open [file join $::env(SPECTRUM_OUT) new_cells.txt] w]
foreach name [lsort [dict keys $new_cells]] {
  puts $list $name
}
close $list
file copy -force [file join $::env(SPECTRUM_FROM) removed_cells.txt] [file join $::env(SPECTRUM_OUT) removed_cells.txt]
set list [open [file join $::env(SPECTRUM_OUT) swapped_cells.txt] w]
dict for {name masters} $swapped {
  puts $list "$name [join $masters { }]"
}
close $list
close $report
