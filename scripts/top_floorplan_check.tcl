# Floorplan targets of the placed top and its flow settings
# Usage: [TOP_ODB=FILE.odb] [TOP_CONFIG=FILE.mk] openroad -exit -no_init scripts/top_floorplan_check.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) \
  : "$root/build/top_flow/results/asap7/psc_top/base/3_place.odb"}]
set config_file [expr {[info exists ::env(TOP_CONFIG)] ? $::env(TOP_CONFIG) \
  : "$root/flow/psc_top/config.mk"}]

# Open items of this check stand in signoff/pending as top_floorplan_NAME
set pending [dict create]
if {[file exists $root/signoff/pending]} {
  set stream [open $root/signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^top_floorplan_(\w+)\s+(.*)$} $line -> name reason]} {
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

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flow settings
set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream

proc setting {name} {
  if {![dict exists $::settings $name]} {
    result 0 settings "$name is not set in $::config_file"
    return ""
  }
  return [dict get $::settings $name]
}

# Targets of the specification
# The utilization is measured on the placed cells, port and repair buffers
# included, so it is held to the target within a few points.
set utilization_target 52.0
set utilization_tolerance 4.0
set start_tolerance 1.0
set aspect_target 1.2
set aspect_min 1.19
set aspect_max 1.21
set die_area_max 50000.0
set channel_target 12.0
set keepout_target 0.5

set keepout [setting MACRO_KEEPOUT]
set channel_limit [setting PARTITION_CHANNEL_MAX]
result [expr {[setting TOP_UTILIZATION] == $utilization_target && [setting DIE_ASPECT_RATIO] == $aspect_target}] \
  settings "flow sizes the die for [setting TOP_UTILIZATION]% and [setting DIE_ASPECT_RATIO] to 1"

read_db $odb_file
set block [ord::get_db_block]
puts "checking $odb_file"

# Routing layers
result [expr {[setting MAX_ROUTING_LAYER] eq "M7"}] routing_layers \
  "flow routes signals up to [setting MAX_ROUTING_LAYER], M7 expected"
set high_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_layers [[$box getTechLayer] getName]
      }
    }
  }
}
result [expr {[llength $high_layers] == 0}] routing_layers \
  "[llength $high_layers] wires, straps or pins above M7"

# Instances by kind
set partitions [dict create]
set srams [dict create]
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {[$master getName] eq "psc_beam"} {
    dict set partitions $numbers $inst
  } elseif {[string match fakeram* [$master getName]]} {
    dict set srams $numbers $inst
  } elseif {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP" \
      && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells $inst
  }
}
result [expr {[lsort -integer [dict keys $partitions]] eq {0 1 2 3 4 5 6 7}}] partitions \
  "beams [lsort -integer [dict keys $partitions]]"
result [expr {[lsort -integer [dict keys $srams]] eq {0 1 2 3 4 5 6 7}}] srams \
  "beams [lsort -integer [dict keys $srams]]"

# Die and utilization of the top's own area
# The own area is the core less the partition footprints, channels and lane
# strip included. It holds the own cells and the SRAMs, which count as the
# flow counts macros. The starting figure takes the synthesized cells, the
# placed one every cell that the flow has placed so far.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set partition_area 0.0
foreach inst [dict values $partitions] {
  set box [$inst getBBox]
  set partition_area [expr {$partition_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set sram_area 0.0
foreach inst [dict values $srams] {
  set box [$inst getBBox]
  set sram_area [expr {$sram_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set aspect [expr {$die_width / $die_height}]
set die_area [expr {$die_width * $die_height}]
result [expr {abs($aspect - $aspect_target) < 0.01 && $aspect >= $aspect_min && $aspect <= $aspect_max \
  && $die_area <= $die_area_max}] die \
  [format "%.3f x %.3f um, %.0f um2 (at most %.0f), aspect %.3f (target %.1f, %.2f to %.2f)" \
  $die_width $die_height $die_area $die_area_max $aspect $aspect_target $aspect_min $aspect_max]
set own_area [expr {[um [$core dx]] * [um [$core dy]] - $partition_area}]
# Synthesized cells: the standard cells of the synthesized database,
# from which flow/psc_top/die.tcl sized the die
set synth_area ""
set start_file [file join [file dirname $odb_file] 1_synth.odb]
if {[file exists $start_file]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
  set synth_area 0.0
  foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  odb::dbDatabase_destroy $start_db
}
if {$synth_area eq ""} {
  result 0 start_utilization "no synthesized database $start_file"
} else {
  set start [expr {100.0 * ($synth_area + $sram_area) / $own_area}]
  result [expr {abs($start - $utilization_target) <= $start_tolerance}] start_utilization \
    [format "synthesized cells %.0f um2 and SRAMs %.0f um2 over the own area of %.0f um2: %.1f%%, target %.0f%% within %.0f point" \
    $synth_area $sram_area $own_area $start $utilization_target $start_tolerance]
}
set utilization [expr {100.0 * ($cell_area + $sram_area) / $own_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "placed cells %.0f um2 and SRAMs %.0f um2: %.1f%% of the own area (%.0f um2), target %.0f%% within %.0f points" \
  $cell_area $sram_area $utilization $own_area $utilization_target $utilization_tolerance]

# Partition stack and channels
# Beam 0 is at the north and every channel is at most the limit and at least
# the two keep-outs.
set channel_ok [expr {$channel_limit <= $channel_target}]
set channel_boxes {}
set widest 0.0
for {set k 1} {$k < 8} {incr k} {
  set upper [[dict get $partitions [expr {$k - 1}]] getBBox]
  set lower [[dict get $partitions $k] getBBox]
  set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
  set widest [expr {max($widest, $gap)}]
  if {$gap < 2 * $keepout - 1e-6 || $gap > $channel_target || [$upper xMin] != [$lower xMin]} {
    set channel_ok 0
  }
  lappend channel_boxes [list [expr {[$upper xMin] - round($keepout * [$block getDbUnitsPerMicron])}] [$lower yMax] \
    [expr {[$upper xMax] + round($keepout * [$block getDbUnitsPerMicron])}] [$upper yMin]]
}
# No top cell stands in a channel
set in_channels 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach channel $channel_boxes {
    lassign $channel x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr in_channels
    }
  }
}
result [expr {$in_channels == 0}] channel_cells "$in_channels top cells in the channels"
result $channel_ok channels [format "widest %.2f um, limit %.0f um, beam 0 north, west edges aligned" \
  $widest $channel_target]

# Macro orientation and pin edges
# SRAMs stand at R0 with every signal pin on their west edge. Partitions
# face the lane pins with their lane pins on their west edge.
proc west_pins {inst pattern} {
  set box [$inst getBBox]
  set off 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || ![string match $pattern [$mterm getName]]} {
      continue
    }
    if {[$iterm getBBox] eq "NULL" || [[$iterm getBBox] xMin] != [$box xMin]} {
      incr off
    }
  }
  return $off
}
set orientation_ok 1
set sram_columns {}
dict for {beam inst} $srams {
  if {[$inst getOrient] ne "R0" || [west_pins $inst *] > 0} {
    set orientation_ok 0
  }
  lappend sram_columns [um [[$inst getBBox] xMin]]
}
set sram_columns [lsort -unique -real $sram_columns]
dict for {beam inst} $partitions {
  if {[west_pins $inst lane_*] > 0} {
    set orientation_ok 0
  }
}
set band_left [um [[[dict get $partitions 0] getBBox] xMax]]
set columns_ok [expr {[llength $sram_columns] == 2 && [lindex $sram_columns 0] > $band_left}]
result $orientation_ok macro_orientation "SRAMs at R0 with pins on the west edge, partitions' lane pins west"
result $columns_ok sram_columns "columns at x [join [lmap x $sram_columns {format %.2f $x}] {, }], partitions end at [format %.2f $band_left]"

# Keep-outs
# No standard cell comes nearer to a macro than the keep-out.
set reach [expr {round($keepout_target * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [concat [dict values $partitions] [dict values $srams]] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
}
result [expr {$keepout >= $keepout_target && $intruders == 0}] keepouts \
  "$intruders cells within $keepout_target um of a macro (flow keep-out $keepout um)"

# Pin sides
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return {}
}

proc edge_of {name} {
  set centre [pin_centre $name]
  if {$centre eq ""} {
    return unplaced
  }
  lassign $centre x y
  if {$x <= 0.5} {
    return west
  } elseif {$x >= $::die_width - 0.5} {
    return east
  } elseif {$y >= $::die_height - 0.5} {
    return north
  } elseif {$y <= 0.5} {
    return south
  }
  return inside
}

proc beside {name inst} {
  lassign [pin_centre $name] x y
  set box [$inst getBBox]
  return [expr {$y >= [um [$box yMin]] && $y <= [um [$box yMax]]}]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [edge_of $name]
  if {[regexp {^lane_(rclk|rst_n|word|ready)(\d)} $name -> kind beam]} {
    set ok [expr {$edge eq "west" && [beside $name [dict get $partitions $beam]]}]
  } elseif {[regexp {^beam_sym(\d)} $name -> beam]} {
    set ok [expr {$edge eq "east" && [beside $name [dict get $partitions $beam]]}]
  } elseif {$name in {core_clk core_rst_n uc_sync}} {
    lassign [pin_centre $name] x y
    set ok [expr {$edge eq "east" && abs($y - $die_height / 2.0) <= 5.0}]
  } else {
    lassign [pin_centre $name] x y
    set ok [expr {$edge eq "north" && $x >= $band_left}]
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

# Own scan chains
# The top's flops sit on scan_in and scan_out [135:128], the partitions' chains
# on the ports below. A flop's domain is the clock port that reaches its clock
# pin in func, so the root multiplexers are followed through their functional
# input (A1).
set chain_limit 300
set port_first [setting SCAN_PORT_FIRST]
set port_last [setting SCAN_PORT_LAST]
result [expr {$port_first == 128 && $port_last == 135 && [setting SCAN_CHAIN_LENGTH] <= $chain_limit \
  && [regexp {(scan_stitch|post_global_place)\.tcl$} [setting POST_GLOBAL_PLACE_TCL]]}] scan_settings \
  "flow stitches scan ports $port_first to $port_last, at most [setting SCAN_CHAIN_LENGTH] flops a chain"

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$cell findITerm CLK]
    } elseif {[string match AO22* $master_name]} {
      set iterm [$cell findITerm A1]
    } else {
      set inputs [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] != 1} {
        return none
      }
      set iterm [lindex $inputs 0]
    }
  }
  return none
}

# Clock roots of the flops in the D cone of a flop, a few gates deep
proc launch_roots {inst} {
  set roots {}
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [info exists seen([$net getName])]} continue
      set seen([$net getName]) 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock]} continue
      if {[is_flop $cell]} {
        lappend roots [clock_root $cell]
        continue
      }
      foreach pin [$cell getITerms] {
        if {[$pin isInputSignal]} {
          lappend next [$pin getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $roots]
}

# Scan successors of a net, through buffers and inverters
proc successors {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 20} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[successors [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set on_chain 0
for {set i $port_first} {$i <= $port_last} {incr i} {
  set problems {}
  set length 0
  set chain_domains {}
  set last ""
  set in_bterm [$block findBTerm "scan_in\[$i\]"]
  set next [expr {$in_bterm eq "NULL" ? {} : [successors [$in_bterm getNet]]}]
  while {1} {
    if {[llength $next] != 1} {
      lappend problems "[llength $next] successors after [expr {$last eq "" ? "scan_in\[$i\]" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$i\]"} {
        lappend problems "ends on $item"
      }
      break
    }
    if {[info exists visited([$item getName])]} {
      lappend problems "[$item getName] is on two chains or a loop"
      break
    }
    set visited([$item getName]) 1
    incr length
    set last $item
    set root [clock_root $item]
    if {$root ni $chain_domains} {
      lappend chain_domains $root
    }
    set next [successors [[$item findITerm QN] getNet]]
  }
  incr on_chain $length
  if {$length > $chain_limit} {
    lappend problems "$length flops, limit $chain_limit"
  }
  if {[llength $chain_domains] != 1 || [lindex $chain_domains 0] ni {core_clk pclk}} {
    lappend problems "domains $chain_domains"
  }
  if {$last ne "" && [llength [lsearch -all -inline -not -exact [launch_roots $last] [lindex $chain_domains 0]]]} {
    lappend problems "ends on [$last getName], which captures from another domain"
  }
  result [expr {![llength $problems]}] "scan_chain$i" \
    "$length flops in [join $chain_domains +][expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
result [expr {$on_chain == $scan_flops}] scan_coverage "$on_chain of $scan_flops scan flops on the top's chains"

if {$failures} {
  puts "TOP FLOORPLAN FAIL ($failures)"
  exit 1
}
if {$open_items} {
  puts "TOP FLOORPLAN OPEN ($open_items pending)"
  exit 0
}
puts "TOP FLOORPLAN PASS"
