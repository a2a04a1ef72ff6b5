# Spectrum ECO: the new cells repaired again on their routed, extracted nets
#
# Reads the first session's variant (SPECTRUM_FROM, also RESULTS_DIR) with
# the SPEF that the flow's final report extracted, repairs slew, setup and
# hold on the cells that the ECO added and the nets that feed only them, and
# writes the final variant's 5_route.odb (SPECTRUM_OUT). Everything else is
# kept by dont_touch, as in stage.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set report [open $::env(SPECTRUM_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "spectrum: $text"
}

proc read_names {file} {
  set stream [open $file]
  set names [dict create]
  foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $stream
  return $names
}

set new_cells [dict create]
dict for {name value} [read_names [file join $::env(SPECTRUM_FROM) new_cells.txt]] {
  if {![string match FILLER_* $name]} {
    dict set new_cells $name 1
  }
}

set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(SPECTRUM_FROM) 6_final.spef]
}
set_dont_use $::env(DONT_USE_CELLS)

proc figures {label} {
  note [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance pins over" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc new_names {} {
  set names $::new_cells
  foreach inst [$::block getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc new_paths {label names} {
  # Worst slack over the pins of the new cells, in the SDC's unit (ps)
  set setup ""
  set hold ""
  foreach cell [get_cells *] {
    if {![dict exists $names [get_full_name $cell]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} continue
      set max [get_property $pin slack_max]
      set min [get_property $pin slack_min]
      if {abs($max) < 1e20 && ($setup eq "" || $max < $setup)} {
        set setup $max
      }
      if {abs($min) < 1e20 && ($hold eq "" || $min < $hold)} {
        set hold $min
      }
    }
  }
  note [format "%s, at the new cells' pins: setup %s ps, hold %s ps" $label \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] \
    [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
}

figures "routed"
new_paths "routed" $new_cells

# Fill comes out, and every cell that is not new is kept
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set kept_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set kept [expr {[llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $new_cells [[$iterm getInst] getName]]} {
      set kept 1
    }
  }
  if {$kept} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# The same setup margin as the first session's (stage.tcl). Buffering is
# left out here: on the routed database it stopped the repair with RSZ-0074
# (a net whose global route it could not read), as in the top's ECO rounds.
set setup_margin 30
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
figures "after repair"
new_paths "after repair" [new_names]

# Changed cells and their nets
set changed_nets [dict create]
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changes
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
note "$changes cells added or resized by the routed repair, [dict size $changed_nets] nets to route again"

detailed_placement
foreach inst $kept_cells {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
check_placement -verbose

dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {$changes} {
  detailed_route -verbose 1 -output_drc [file join $::env(SPECTRUM_OUT) spectrum_route_drc.rpt]
}
if {![design_is_routed]} {
  error "spectrum: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The lists go on to the final variant, with the cells added here
set list [open [file join $::env(SPECTRUM_OUT) new_cells.txt] w]
foreach inst [$block getInsts] {
  if {([dict exists $new_cells [$inst getName]] || ![dict exists $before [$inst getName]])
      && ![string match FILLER_* [$inst getName]]} {
    puts $list [$inst getName]
  }
}
close $list
file copy -force [file join $::env(SPECTRUM_FROM) removed_cells.txt] [file join $::env(SPECTRUM_OUT) removed_cells.txt]

orfs_write_db [file join $::env(SPECTRUM_OUT) 5_route.odb]
orfs_write_sdc [file join $::env(SPECTRUM_OUT) 5_route.sdc]
close $report
