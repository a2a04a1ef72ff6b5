# Spectrum ECO on release 1.1's routed partition
#
# The cones that eco/spectrum/cones.py found are copied into the database:
# each changed register keeps its cell and gets its D pin from a copy of its
# new cone, each new register becomes a scan flop on a core_clk chain, and
# the gates of the old cones that drive nothing any more are removed. Only
# new cells are placed and repaired; every release 1.1 cell stays where it is.
#
# Environment: SPECTRUM_CONES (cones.tcl), SPECTRUM_OUT (results folder of
# the variant written), SPECTRUM_REPORT, and the flow's variables, with
# RESULTS_DIR at release 1.1's results.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(SPECTRUM_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SPECTRUM_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "spectrum: $text"
}

# Yosys names hold brackets that the database escapes
proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "spectrum: no cell $name in the database"
  }
  return $inst
}

# Fill comes out first, so that the new cells find free sites
remove_fillers
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [[$inst getMaster] getName]
}
set release_nets [dict create]
foreach net [$block getNets] {
  dict set release_nets [$net getName] 1
}
note "release 1.1 cells without fill: [dict size $release_cells]"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Nets whose pins change, for rerouting and for the repair
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Boundary of the cones
# A cone input from a port is taken behind the port's first cell, so that no
# new gate loads the port's net and the partition's view keeps its pins.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "spectrum: no port $port"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # Repair may have cloned the port buffer (reg_addr[3]); the flow's own
  # input buffer is taken then
  set buffers {}
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "spectrum: port $port drives [[$iterm getInst] getName], which is no buffer"
    }
    lappend buffers [$iterm getInst]
  }
  if {![llength $buffers]} {
    error "spectrum: port $port has no input buffer"
  }
  set buffer [lindex $buffers 0]
  foreach candidate $buffers {
    if {[string match input* [$candidate getName]]} {
      set buffer $candidate
    }
  }
  return [[$buffer findITerm Y] getNet]
}

set new_nets [dict create]
set tie_count 0
proc signal_net {reference} {
  switch -glob -- $reference {
    n:* {
      if {![dict exists $::new_nets $reference]} {
        set net [odb::dbNet_create $::block spectrum_net_[string range $reference 2 end]]
        dict set ::new_nets $reference $net
      }
      return [dict get $::new_nets $reference]
    }
    q:* {
      set split [string last : $reference]
      set inst [find_inst [string range $reference 2 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_[[$iterm getMTerm] getName]_spectrum]
        $iterm connect $net
      }
      touch $net
      return $net
    }
    p:* {
      set net [port_net [string range $reference 2 end]]
      touch $net
      return $net
    }
    t:0 - t:1 {
      set master [expr {$reference eq "t:1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set pin [expr {$reference eq "t:1" ? "H" : "L"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] spectrum_tie_[incr ::tie_count]]
      set net [odb::dbNet_create $::block spectrum_tie_[set ::tie_count]_out]
      [$tie findITerm $pin] connect $net
      lappend ::tie_cells $tie
      return $net
    }
    default {
      error "spectrum: unknown reference $reference"
    }
  }
}

# New registers as scan flops (DFFHQN to SDFH, as scan_swap.tcl does)
set new_flops {}
foreach entry $spectrum_new_flops {
  lassign $entry name master peers
  if {![regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size suffix]} {
    error "spectrum: new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}${size}_${suffix}] [db_name $name]]
  lappend new_flops [list $inst $peers]
  note "new register $name as SDF${edge}${size}_${suffix}"
}

# Copies of the cone cells, with new names
set cone_cells {}
set cell_count 0
foreach entry $spectrum_cells {
  lassign $entry name master connections anchors
  set inst [odb::dbInst_create $block [$db findMaster $master] spectrum_cell_$cell_count]
  incr cell_count
  foreach {pin reference} $connections {
    if {$reference eq ""} continue
    [$inst findITerm $pin] connect [signal_net $reference]
  }
  lappend cone_cells [list $inst $anchors]
}
note "$cell_count cone cells copied, [dict size $new_nets] new nets"

# D pins; the old cone's net is kept for the sweep
set old_d_nets {}
foreach entry $spectrum_d {
  lassign $entry name reference
  set inst [find_inst $name]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_d_nets $old
    touch $old
  }
  $iterm connect [signal_net $reference]
}

# Gates left dead
# A gate whose outputs reach nothing goes, and the nets in front of it are
# looked at again. Registers, clock cells, ports and the first cell behind
# an input port are never removed.
set removed {}
proc sweep {worklist} {
  while {[llength $worklist]} {
    set net [lindex $worklist end]
    set worklist [lrange $worklist 0 end-1]
    if {[$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} continue
    if {$driver eq ""} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} continue
    set behind_port 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
        set behind_port 1
      }
    }
    if {$behind_port} continue
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set live 1
          }
        }
      }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend inputs $input
      }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend ::removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        dict unset ::touched [$output getName]
        odb::dbNet_destroy $output
      }
    }
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
      touch $input
      lappend worklist $input
    }
  }
}
sweep $old_d_nets
note "[llength $removed] dead cells removed"

# Starting places
# A new cell goes to the centroid of the cells on its pins: the driver of
# each input net and every load of each output net, so that a cone settles
# between the registers and port buffers in front of it and the register it
# feeds. Cells start at their placed neighbours and then move a few rounds
# with the others.
proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc neighbours {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend cells [$driver getInst]
      }
    } else {
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        lappend cells [$other getInst]
        # A gate that drives a release 1.1 register's D pin is pulled to it
        # four times as hard, since a long wire lay there in the first
        # routed run (19 fF into reg_rdata[16])
        if {[[$other getMTerm] getName] eq "D" && [dict exists $::release_cells [[$other getInst] getName]]} {
          lappend cells [$other getInst] [$other getInst] [$other getInst]
        }
      }
    }
  }
  return $cells
}

proc place_at {inst point} {
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
}

set movable [concat [lmap entry $cone_cells {lindex $entry 0}] [lmap entry $new_flops {lindex $entry 0}] \
  [expr {[info exists tie_cells] ? $tie_cells : {}}]]
set unplaced $movable
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set point [centroid [neighbours $inst]]
    if {[llength $point]} {
      place_at $inst $point
    } else {
      lappend waiting $inst
    }
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "spectrum: no placed neighbour for [lmap inst $waiting {$inst getName}]"
  }
  set unplaced $waiting
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $movable {
    place_at $inst [centroid [neighbours $inst]]
  }
}

# Clock and scan enable of each new flop from its nearest release 1.1 peer
# on the same clock
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

foreach entry $new_flops {
  lassign $entry inst peers
  set candidates [lmap name $peers {find_inst $name}]
  lassign [nearest $inst $candidates] peer distance
  foreach pin {CLK SE} {
    set net [[$peer findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  note [format "%s clocked from %s's leaf net %s, %.1f um away" [$inst getName] [$peer getName] \
    [[[$peer findITerm CLK] getNet] getName] [expr {$distance / double($dbu)}]]
}

# Scan chains
# Each chain is traced from its scan input. A new flop goes into the chain of
# its nearest core_clk chain flop that no other new flop has taken, right
# behind it, so that no chain grows by more than one.
proc next_stages {net} {
  set stages {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend stages $inst
    } elseif {[string match BUF* $master]} {
      set stages [concat $stages [next_stages [[$inst findITerm Y] getNet]]]
    }
  }
  return $stages
}

set chain_of [dict create]
set chain_length [dict create]
set limit $::env(SCAN_CHAIN_LENGTH)
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[llength [set stages [next_stages $net]]] == 1} {
    set flop [lindex $stages 0]
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $stages] > 1} {
    error "spectrum: scan chain $chain forks after $length flops"
  }
  dict set chain_length $chain $length
}

set taken {}
foreach entry $new_flops {
  lassign $entry inst peers
  set candidates {}
  foreach name $peers {
    set peer [find_inst $name]
    if {![dict exists $chain_of [$peer getName]]} continue
    set chain [dict get $chain_of [$peer getName]]
    if {$chain in $taken || [dict get $chain_length $chain] + 1 > $limit} continue
    # The chain's last flop drives scan_out; a new flop goes behind one that
    # drives a next stage
    if {![llength [next_stages [[$peer findITerm QN] getNet]]]} continue
    lappend candidates $peer
  }
  lassign [nearest $inst $candidates] previous distance
  if {$previous eq ""} {
    error "spectrum: no core_clk chain can take [$inst getName]"
  }
  set chain [dict get $chain_of [$previous getName]]
  lappend taken $chain
  set net [[$previous findITerm QN] getNet]
  set next [lindex [next_stages $net] 0]
  set next_si [$next findITerm SI]
  set next_net [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $net
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$inst getName]_QN_spectrum]
    [$inst findITerm QN] connect $output
  }
  $next_si connect $output
  touch $net
  touch $output
  if {$next_net ne $net} {
    touch $next_net
    sweep [list $next_net]
  }
  dict incr chain_length $chain
  note [format "%s stitched into chain %d between %s and %s (%.1f um), %d flops" [$inst getName] $chain \
    [$previous getName] [$next getName] [expr {$distance / double($dbu)}] [dict get $chain_length $chain]]
}

set removed_file [open [file join $::env(SPECTRUM_OUT) removed_cells.txt] w]
foreach entry $removed {
  puts $removed_file [join $entry "\t"]
}
close $removed_file
note "[llength $removed] cells removed in all"

# Taps
# A release 1.1 net that now also feeds new cells gets a buffer beside its
# driver, which takes the new loads. The old net then carries its old loads
# and one buffer pin, and stays out of the repair, while the new loads sit on
# a net of their own that the repair may buffer freely (a buffer among kept
# loads stopped the second run with RSZ-3006).
set taps 0
foreach {name net} $touched {
  if {[$block findNet $name] eq "NULL" || ![dict exists $release_nets $name]} continue
  if {[$net getSigType] in {CLOCK POWER GROUND}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set old_loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $release_cells [[$iterm getInst] getName]]} {
      lappend old_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  if {![llength $old_loads] && ![llength [$net getBTerms]] || ![llength $new_loads]} continue
  set tap [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] spectrum_tap_$taps]
  set tap_net [odb::dbNet_create $block spectrum_tap_${taps}_out]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  lassign [[$driver getInst] getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  touch $tap_net
  incr taps
}
note "$taps taps on release 1.1 nets that feed new cells"

# Legal places: release 1.1 cells are locked while the new ones settle
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
note "[llength $new_cells] new cells placed"

# Repair
# Only the new cells and the nets that feed only new cells may change: every
# release 1.1 cell and every net with a release 1.1 load is kept by
# dont_touch, and so are the port nets, which must keep the view's loads.
# The flow's SDC merges both modes' clocks, and both corners are loaded.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set kept [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $release_cells [[$iterm getInst] getName]]} {
      set kept 1
    }
  }
  if {$kept} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
note "[llength $kept_cells] cells and [llength $kept_nets] nets kept by dont_touch, [dict size $touched] nets touched"

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc figures {label} {
  note [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance pins over" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc new_names {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::release_cells [$inst getName]]} {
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

figures "after placement"
new_paths "after placement" [new_names]
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(SPECTRUM_REPORT).setup_placed
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Gate cloning is left out, since a clone of a port's buffer would load the
# port's net (ODB-0373 on reg_addr[6] in the first run). The new cells are
# repaired to 30 ps of setup rather than the flow's 15, because the register
# port's paths through them set the view that the top is closed on: at 15 ps
# the view of reg_wdata[6] came out 61.1 ps worse than release 1.1's, against
# the top's 48.4 ps there (spectrum-1).
set setup_margin 30
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
figures "after repair"
new_paths "after repair" [new_names]
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(SPECTRUM_REPORT).setup_repaired
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(SPECTRUM_REPORT).hold_repaired

# Repair buffers settle beside their nets
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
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

# Cells that the repair added or resized
set added 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name]} {
    incr added
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  } elseif {[dict get $release_cells $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
note "$added cells added, [llength $removed] removed, [llength $resized] release 1.1 cells resized"
if {[llength $resized]} {
  error "spectrum: release 1.1 cells resized: $resized"
}

# Routing of every touched net
foreach {name net} $touched {
  if {[$block findNet $name] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the ECO did not touch (seen on the top's ECO rounds): that net's
# wires are taken out and the router runs again, at most five times.
proc route_spectrum {} {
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
    set inst [$::block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {"\\" ""} [string range $pin_name 0 [expr {$split - 1}]]]]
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

route_spectrum
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_spectrum
}
check_antennas
if {![design_is_routed]} {
  error "spectrum: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The routed session repairs these again
set list [open [file join $::env(SPECTRUM_OUT) new_cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    puts $list [$inst getName]
  }
}
close $list

orfs_write_db [file join $::env(SPECTRUM_OUT) 5_route.odb]
orfs_write_sdc [file join $::env(SPECTRUM_OUT) 5_route.sdc]
close $report
