# SLVT share, utilization of each level's own area and partition channels, on the final layouts
# Usage: BEAM_ODB=FILE TOP_ODB=FILE [LAYOUT_CASE=FILE] openroad -exit -no_init scripts/layout_figures.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set slvt_limit 32.0
set beam_utilization_start 58.0
set top_utilization_target 52.0
set top_utilization_max 70.0
set channel_limit 12.0
set channel_min 1.08

# Open items of this check stand in signoff/pending as layout_NAME
set pending [dict create]
if {[file exists $root/signoff/pending]} {
  set stream [open $root/signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^layout_(\w+)\s+(.*)$} $line -> name reason]} {
      dict set pending $name $reason
    }
  }
  close $stream
}

set failures 0
set open_items 0
proc result {ok name text} {
  if {$ok} {
    puts [format "%-5s %-22s %s" ok $name $text]
  } elseif {[dict exists $::pending $name]} {
    puts [format "%-5s %-22s %s (pending: %s)" open $name $text [dict get $::pending $name]]
    incr ::open_items
  } else {
    puts [format "%-5s %-22s %s" FAIL $name $text]
    incr ::failures
  }
}

proc um2 {rect} {
  return [expr {[$rect dx] * [$rect dy] / double($::dbu * $::dbu)}]
}

# Standard cells of a level: count, SLVT count and area, fill left out
proc cell_figures {block} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isPad]} continue
    if {[string match "*FILLER*" [$master getName]] || [string match "*DECAP*" [$master getName]]} continue
    incr cells
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] \
      / double([$block getDbUnitsPerMicron] * [$block getDbUnitsPerMicron])}]
  }
  return [list $cells $slvt $area]
}

foreach level {psc_beam psc_top} variable {BEAM_ODB TOP_ODB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    result 0 ${level}_database "no database in $variable"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    result 0 ${level}_database "[$block getName] read from $::env($variable), $level expected"
    continue
  }
  set ::dbu [$block getDbUnitsPerMicron]
  if {[info exists ::env(LAYOUT_CASE)]} {
    source $::env(LAYOUT_CASE)
  }
  lassign [cell_figures $block] cells slvt area
  if {!$cells} {
    result 0 ${level}_database "no standard cells in $::env($variable)"
    continue
  }

  # SLVT share
  set share [expr {100.0 * $slvt / $cells}]
  set name [expr {$level eq "psc_beam" ? "beam_slvt" : "top_slvt"}]
  result [expr {$share <= $slvt_limit}] $name \
    [format "%.1f%% SLVT (%d of %d cells), limit %.0f%%" $share $slvt $cells $slvt_limit]

  # Own area
  if {$level eq "psc_beam"} {
    set own [um2 [$block getCoreArea]]
    set utilization [expr {100.0 * $area / $own}]
    result [expr {$utilization >= $beam_utilization_start - 2.0}] beam_utilization \
      [format "%.1f%% of the core (%.0f of %.0f um2), started at %.0f%%" \
      $utilization $area $own $beam_utilization_start]
  } else {
    # The own area is the core less the partition footprints; it holds the
    # own cells and the SRAMs, counted as the flow counts macros.
    set own [um2 [$block getCoreArea]]
    set sram_area 0.0
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {[$box getDX] * [$box getDY] / double($::dbu * $::dbu)}]
        if {[[$inst getMaster] getName] eq "psc_beam"} {
          lappend partitions $inst
          set own [expr {$own - $macro_area}]
        } else {
          set sram_area [expr {$sram_area + $macro_area}]
        }
      }
    }
    set utilization [expr {100.0 * ($area + $sram_area) / $own}]
    result [expr {$utilization >= $top_utilization_target - 2.0 && $utilization <= $top_utilization_max}] top_utilization \
      [format "%.1f%% of the own area (%.0f um2 of cells and %.0f um2 of SRAMs in %.0f um2), started at %.0f%%, at most %.0f%%" \
      $utilization $area $sram_area $own $top_utilization_target $top_utilization_max]

    # Channels between stacked partitions
    set stack [lsort -command {apply {{a b} {
      expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
    }}} $partitions]
    set dbu [$block getDbUnitsPerMicron]
    set widest 0.0
    set narrowest ""
    for {set k 1} {$k < [llength $stack]} {incr k} {
      set gap [expr {([[[lindex $stack $k-1] getBBox] yMin] - [[[lindex $stack $k] getBBox] yMax]) / double($dbu)}]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
    }
    result [expr {[llength $stack] == 8 && $narrowest >= $channel_min - 1e-6 && $widest <= $channel_limit}] top_channels \
      [format "%d partitions, channels %.2f to %.2f um, at least %.2f (two keep-outs), limit %.0f um" \
      [llength $stack] $narrowest $widest $channel_min $channel_limit]
  }
}

if {$failures} {
  puts "LAYOUT FIGURES FAIL ($failures)"
  exit 1
}
if {$open_items} {
  puts "LAYOUT FIGURES OPEN ($open_items pending)"
  exit 0
}
puts "LAYOUT FIGURES PASS"
