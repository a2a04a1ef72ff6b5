# Floorplan and scan targets of the beam partition, on its placed database
#
# Run through flow/psc_beam (make check) with CHECK_DB naming the database.
# CHECK_PATCH optionally names a Tcl file that edits the design before the
# checks, which is how the failing cases under tests/cases are applied.

# Targets
set start_utilization 58.0
set utilization_tolerance 1.0
set placed_utilization_max 70.0
set stripe_height 23.76
set stripe_height_tolerance 0.3
set top_layer M6
set supply_layer M6
set chain_limit 300
set slvt_share_max 32.0
set domains {lane_rclk core_clk}
set west_ports {lane_rclk lane_rst_n lane_ready lane_word*}
set west_layers {M4}
set east_layers {M4 M6}
set east_order {
  vec_data* vec_mark vec_valid
  asm_data* asm_valid
  pre_sym* pre_valid
  reg_sel reg_write reg_addr* reg_wdata* reg_rdata* reg_error
  core_clk core_rst_n slot_start asm_start asm_enable coef_commit coef_armed beam_index*
  scan_clk test_mode scan_en scan_in* scan_out*
}

set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Design, libraries and the flow's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  puts "Applying $::env(CHECK_PATCH)"
  source $::env(CHECK_PATCH)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] settings/top_layer \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $top_layer"
verdict [expr {$::env(STRIPE_UTILIZATION) == $start_utilization}] settings/utilization \
  "STRIPE_UTILIZATION is $::env(STRIPE_UTILIZATION)%, target $start_utilization%"
verdict [expr {$::env(SCAN_CHAIN_LENGTH) <= $chain_limit}] settings/chain_length \
  "SCAN_CHAIN_LENGTH is $::env(SCAN_CHAIN_LENGTH), limit $chain_limit"

# Outline
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
verdict [expr {abs($die_height - $stripe_height) <= $stripe_height_tolerance && $die_width > $die_height}] outline/stripe \
  [format "die %.3f x %.3f um, a horizontal stripe %.1f um high" $die_width $die_height $stripe_height]

set synth_area ""
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  regexp {Chip area for module .*: ([0-9.]+)} $line -> synth_area
}
close $stat
set start [expr {100.0 * $synth_area / $core_area}]
verdict [expr {abs($start - $start_utilization) <= $utilization_tolerance}] outline/start_utilization \
  [format "synthesized cells %.1f um2 over the core's %.1f um2 is %.1f%%, target %.1f%%" \
    $synth_area $core_area $start $start_utilization]

# Placement and keep-outs
set cell_area 0.0
set unplaced {}
set outside {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set placed_utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {![llength $unplaced]}] placement/placed "[llength $unplaced] unplaced: [lrange $unplaced 0 4]"
verdict [expr {![llength $outside]}] placement/keep_out \
  "[llength $outside] cells in the margin between core and die: [lrange $outside 0 4]"
# The placement limit holds until the tree and hold repair add their cells;
# a routed database reports its utilization only.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  puts [format "INFO placement/utilization: cells and taps %.1f um2 are %.1f%% of the core (routed)" $cell_area $placed_utilization]
} else {
  verdict [expr {$placed_utilization <= $placed_utilization_max}] placement/utilization \
    [format "placed cells and taps %.1f um2 are %.1f%% of the core, at most %.1f%%" $cell_area $placed_utilization $placed_utilization_max]
}
verdict [expr {![llength $macros]}] placement/macros "[llength $macros] macros (the partition has none)"

# Threshold voltage mix, taps and fill aside
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match TAPCELL* $master_name]} continue
  incr logic_cells
  if {[string match *_SL $master_name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
verdict [expr {$slvt_share <= $slvt_share_max}] cells/slvt_share \
  [format "%d of %d cells are SLVT (%.1f%%), at most %.0f%%" $slvt_cells $logic_cells $slvt_share $slvt_share_max]

# Pins: sides, layers and order
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  return {}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set wrong_side {}
set wrong_layer {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend wrong_layer "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {![llength $place]} {
    lappend wrong_side "$name unplaced"
    continue
  }
  lassign $place layer x_min x_max y_min y_max
  if {[matches_any $name $west_ports]} {
    if {$x_min != [$die xMin]} { lappend wrong_side "$name not on the west edge" }
    if {$layer ni $west_layers} { lappend wrong_layer "$name on $layer" }
  } else {
    if {$x_max != [$die xMax]} { lappend wrong_side "$name not on the east edge" }
    if {$layer ni $east_layers} { lappend wrong_layer "$name on $layer" }
    lappend east [list [expr {($y_min + $y_max) / 2}] $name]
  }
}
verdict [expr {![llength $wrong_side]}] pins/sides "[llength $wrong_side] misplaced: [lrange $wrong_side 0 4]"
verdict [expr {![llength $wrong_layer]}] pins/layers "[llength $wrong_layer] on a wrong layer: [lrange $wrong_layer 0 4]"

# East pins from north to south must follow the interface order
set rank_of {}
set rank 0
foreach pattern $east_order {
  incr rank
  foreach entry $east {
    set name [lindex $entry 1]
    if {[string match $pattern $name] && ![dict exists $rank_of $name]} {
      dict set rank_of $name $rank
    }
  }
}
set out_of_order {}
set previous 0
foreach entry [lsort -integer -decreasing -index 0 $east] {
  set name [lindex $entry 1]
  set rank [expr {[dict exists $rank_of $name] ? [dict get $rank_of $name] : 0}]
  if {$rank < $previous || $rank == 0} {
    lappend out_of_order $name
  }
  set previous [expr {max($previous, $rank)}]
}
verdict [expr {![llength $out_of_order]}] pins/order \
  "[llength $out_of_order] east pins out of the interface order: [lrange $out_of_order 0 4]"

# Clock entry: core_clk and lane_rclk each drive one cell input within
# 12 um of the pin centre; scan_clk's first load is reported
proc clock_entry {block port} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load_box [$iterm getBBox]
    set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2.0 - $pin_x) \
      + abs(([$load_box yMin] + [$load_box yMax]) / 2.0 - $pin_y)}]
    lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $distance]
  }
  return $loads
}
set clock_reach 12.0
foreach port {core_clk lane_rclk} {
  set loads [clock_entry $block $port]
  set distance [expr {[llength $loads] == 1 ? [lindex $loads 0 1] / $dbu : ""}]
  verdict [expr {$distance ne "" && $distance <= $clock_reach}] clock_entry/$port \
    [format "%d load(s): %s, %s um from the pin centre, at most %.0f um" [llength $loads] \
      [join [lmap load $loads {lindex $load 0}] ", "] \
      [expr {$distance eq "" ? "-" : [format %.1f $distance]}] $clock_reach]
}
set loads [clock_entry $block scan_clk]
puts [format "INFO clock_entry/scan_clk: %s" [join [lmap load $loads {format "%s %.1f um" [lindex $load 0] [expr {[lindex $load 1] / $dbu}]}] ", "]]

# Routing layers of supply wires and any signal wires
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
# Signal wires by layer: a placed database has none, and on a routed one
# sign-off's routing check judges the top layer of every wire
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets} {
  puts "INFO routing/signal_layers: $routed_nets routed nets, whose layers sign-off's routing check judges"
}
verdict [expr {![llength $high]}] routing/top_layer "[llength $high] wires above $top_layer: [lrange [lsort -unique $high] 0 4]"

# Scan chains
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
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
    set master_name [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[successors [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] scan/swapped "[llength $plain] flops without scan: [lrange $plain 0 4]"

foreach domain $domains {
  foreach cell [all_registers -clock [get_clocks $domain] -cells] {
    set clock_of([[sta::sta_to_db_inst $cell] getName]) $domain
  }
}
foreach domain $domains {
  set others [lsearch -all -inline -not -exact $domains $domain]
  foreach pin [get_fanout -flat -endpoints_only -from [all_registers -clock [get_clocks $others] -output_pins]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [info exists clock_of([$inst getName])] && $clock_of([$inst getName]) eq $domain} {
      set capture([$inst getName]) 1
    }
  }
}

set on_chain 0
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  set problems {}
  set length 0
  set chain_domains {}
  set next [successors [[$block findBTerm "scan_in\[$i\]"] getNet]]
  set last ""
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
    set domain [expr {[info exists clock_of([$item getName])] ? $clock_of([$item getName]) : "none"}]
    if {$domain ni $chain_domains} {
      lappend chain_domains $domain
    }
    set next [successors [[$item findITerm QN] getNet]]
  }
  incr on_chain $length
  if {$length > $chain_limit} {
    lappend problems "$length flops, limit $chain_limit"
  }
  if {[llength $chain_domains] != 1 || "none" in $chain_domains} {
    lappend problems "domains $chain_domains"
  }
  if {$last ne "" && [info exists capture([$last getName])]} {
    lappend problems "ends on [$last getName], which captures from another domain"
  }
  verdict [expr {![llength $problems]}] "scan/chain$i" \
    "scan_in\[$i\] to scan_out\[$i\], $length flops in $chain_domains[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
verdict [expr {$on_chain == $scan_flops}] scan/coverage "$on_chain of $scan_flops scan flops on the chains"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
