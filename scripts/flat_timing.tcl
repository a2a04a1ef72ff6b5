# Flat timing of the routed top with every partition copy, one corner and mode a session
# Usage: sta -no_init -no_splash -exit scripts/flat_timing.tcl, with FLAT_CORNER
# (slow, fast), FLAT_MODE (func, shift), FLAT_OUT and the netlists and SPEFs
# named in flat_timing.sh. FLAT_REFERENCE_CASE names a file sourced before the
# constraints, and FLAT_CASE one sourced after them.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set lanes {0 1 2 3 4 5 6 7}
file mkdir $out
set summary [open $out/${corner}_${mode}.summary w]

proc result {verdict name value limit} {
  global summary
  set line [format "%s %-28s %10s  limit %s" $verdict $name $value $limit]
  puts $summary $line
  puts $line
}

# Libraries
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Netlists and parasitics
# psc_beam's Liberty is not read, so each copy links to the routed netlist.
read_verilog $::env(BEAM_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design psc_top
set spef_corner [string toupper $corner]
read_spef $::env(TOP_SPEF_$spef_corner)
foreach k $lanes {
  read_spef -path u_beam$k $::env(BEAM_SPEF_$spef_corner)
}

# Port references
# Flat, at_mean_arrival would average over every partition's registers as
# well (flat-4), so each interface counts from the clock pin nearest the mean
# arrival of the registers behind its own ports. Those registers must all lie
# in the block named for the interface: the top (empty), one partition copy,
# or any (*). The SDC asks for each reference before it sets the interface's
# delays, which cannot be replaced once they have a reference pin.
proc interface_reference {block interface clock ports} {
  global summary clock_pins
  if {![info exists clock_pins($clock)]} {
    set clock_pins($clock) [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set name [get_full_name $pin]
      dict set clock_pins($clock) [string range $name 0 [string last / $name]-1] $pin
    }
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    set_propagated_clock [get_clocks $clock]
  }

  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -flat -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells]
  }

  set registers [dict create]
  set strays [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $clock_pins($clock) $name]} continue
    set owner [expr {[string first / $name] < 0 ? "" : [lindex [split $name /] 0]}]
    if {$block eq "*" || $owner eq $block} {
      dict set registers $name [dict get $clock_pins($clock) $name]
    } else {
      dict set strays $name 1
    }
  }
  set count [dict size $registers]
  set elsewhere [dict size $strays]
  set where [expr {$block eq "" ? "the top" : $block}]
  if {$count == 0 || $elsewhere > 0} {
    result FAIL "reference_$interface" "$count, $elsewhere elsewhere" "> 0 in $where, none elsewhere"
    flush $summary
    error "flat_timing: no reference for $interface on $clock"
  }

  set total 0.0
  dict for {name pin} $registers {
    set arrival($name) [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival($name)}]
  }
  set mean [expr {$total / $count}]
  set nearest {}
  foreach name [lsort [dict keys $registers]] {
    if {$nearest eq "" || abs($arrival($name) - $mean) < abs($arrival($nearest) - $mean)} {
      set nearest $name
    }
  }
  set pin [dict get $registers $nearest]
  set line [format "INFO reference_%-18s %5d registers  %s  arrival %.1f  mean %.1f" \
    $interface $count [get_full_name $pin] $arrival($nearest) $mean]
  puts $summary $line
  puts $line
  return [list -clock [get_clocks $clock] -reference_pin $pin]
}

set ::port_references [dict create \
  core {interface_reference {}} \
  apb {interface_reference {}} \
  scan {interface_reference *} \
  scan_enable {interface_reference *}]
foreach k $lanes {
  dict set ::port_references lane$k [list interface_reference u_beam$k]
}

if {[info exists ::env(FLAT_REFERENCE_CASE)] && $::env(FLAT_REFERENCE_CASE) ne ""} {
  source $::env(FLAT_REFERENCE_CASE)
}

# Constraints
# With clock_tree_built set, at_mean_arrival gives the scan outputs in func a
# reference pin, as in sign-off.
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $root/constraints/psc_top.sdc
set_propagated_clock [all_clocks]

# The elastic buffer's crossings inside each partition, as the partition's own
# constraints bound them: the Gray pointers and link flags settle within 500 ps
# of their launch, and hold between the unrelated clocks has no meaning.
if {$mode eq "func"} {
  foreach k $lanes {
    set_max_delay 500 -ignore_clock_latency -from [get_clocks lane_rclk$k] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane_rclk$k] -to [get_clocks core_clk]
    set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_rclk$k]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_rclk$k]
  }
}

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}

# Setup and hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach {kind value} [list setup $setup hold $hold] {
  set verdict [expr {$value >= 0 ? "PASS" : "FAIL"}]
  result $verdict "${kind}_wns_ps" [format %.1f $value] ">= 0"
}
report_tns -digits 1 > $out/${corner}_${mode}_tns.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/${corner}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/${corner}_${mode}_hold.rpt
result INFO setup_violating_endpoints [sta::endpoint_violation_count max] -
result INFO hold_violating_endpoints [sta::endpoint_violation_count min] -

# Gray pointer buses
# In every partition copy, each bit of the write pointer (lane to core) and of
# the read pointer (core to lane) is measured from its launching register's
# clock pin to the D pin of its first synchronizer stage. The bound is 500 ps
# on every bit and 150 ps between the bits of one bus.
if {$corner eq "slow" && $mode eq "func"} {
  set report [open $out/gray_buses.rpt w]
  set run_name [expr {[info exists ::env(FLAT_RUN)] ? $::env(FLAT_RUN) : "unnamed"}]
  puts $report "# Generated by scripts/flat_timing.sh (scripts/flat_timing.tcl) in run $run_name; do not edit"
  puts $report "Gray pointer buses, slow corner, func, flat from the routed top"
  puts $report "Each bit from its launching register's clock pin to the D pin of its first synchronizer stage."
  puts $report "Bounds: 500 ps a bit, 150 ps between the bits of a bus; margin = bound - figure."
  puts $report [format "%-10s %-14s %4s  %-52s %9s %9s" instance bus bit launch "delay_ps" "margin_ps"]
  set buses 0
  foreach k $lanes {
    foreach bus {write_pointer read_pointer} {
      set delays {}
      set bits 0
      foreach cell [get_cells u_beam$k/*] {
        set name [get_name $cell]
        if {![regexp "u_${bus}_sync\\.meta\\\[(\[0-4\])\\\]" $name -> bit]} continue
        set endpoint {}
        foreach pin [get_pins -of_objects $cell] {
          if {[get_name $pin] eq "D"} {
            set endpoint $pin
          }
        }
        if {$endpoint eq ""} {
          result FAIL "gray_u_beam${k}_${bus}_pin" missing "D pin of $name"
          continue
        }
        set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
        if {$path eq ""} {
          result FAIL "gray_u_beam${k}_${bus}_path" missing "path to $name"
          continue
        }
        # Read the path before any pin query, which can free it
        set end_arrival [get_property [lindex [get_property $path points] end] arrival]
        set launch_cell [get_cells -of_objects [get_property $path startpoint]]
        set launch_clock {}
        foreach pin [get_pins -of_objects $launch_cell] {
          if {[get_name $pin] eq "CLK"} {
            set launch_clock $pin
          }
        }
        if {$launch_clock eq ""} {
          result FAIL "gray_u_beam${k}_${bus}_launch" missing "clock pin of [get_full_name $launch_cell]"
          continue
        }
        set launch_cell [get_full_name $launch_cell]
        set delay [expr {$end_arrival - [get_property $launch_clock arrival_max_rise]}]
        lappend delays $delay
        incr bits
        puts $report [format "%-10s %-14s %4d  %-52s %9.1f %9.1f" u_beam$k $bus $bit $launch_cell $delay [expr {500 - $delay}]]
        if {$delay > 500} {
          result FAIL "gray_u_beam${k}_${bus}\[$bit\]_ps" [format %.1f $delay] "<= 500"
        }
      }
      if {$bits != 5} {
        result FAIL "gray_u_beam${k}_${bus}_bits" $bits "== 5"
        continue
      }
      incr buses
      set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
      set worst [tcl::mathfunc::max {*}$delays]
      puts $report [format "%-10s %-14s worst %.1f ps (bound 500, margin %.1f), spread %.1f ps (bound 150, margin %.1f)" \
        u_beam$k $bus $worst [expr {500 - $worst}] $spread [expr {150 - $spread}]]
      result [expr {$worst <= 500 ? "PASS" : "FAIL"}] "gray_u_beam${k}_${bus}_ps" [format %.1f $worst] "<= 500"
      result [expr {$spread <= 150 ? "PASS" : "FAIL"}] "gray_u_beam${k}_${bus}_spread_ps" [format %.1f $spread] "<= 150"
    }
  }
  close $report
  result [expr {$buses == 16 ? "PASS" : "FAIL"}] gray_buses $buses "== 16"
}

# Clock insertion and skew
# Taken at the slow corner without the OCV derates, as the tree's targets are
# nominal. Each clock's sinks are the clock pins of every register and macro
# that it reaches, flat through all partition copies, the SRAM clock pins
# included. Insertion is the latest rising arrival over all of them, and skew
# the spread over all of them. The flip-flops' own spread and each macro clock
# pin's offset from the earliest flip-flop are written beside it.
proc clock_tree {clock insertion_limit skew_limit} {
  global out corner mode
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $sinks]} {
    result FAIL "${clock}_sinks" 0 "> 0"
    return
  }
  set stats [dict create]
  foreach group {all flop macro} {
    dict set stats $group [list 0 -1e9 "" 1e9 ""]
  }
  set steepest 0
  set macro_lines {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set group [expr {[string match *_ASAP7_75t_* $cell] ? "flop" : "macro"}]
    foreach key [list all $group] {
      lassign [dict get $stats $key] count latest latest_pin earliest earliest_pin
      incr count
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin $name
      }
      dict set stats $key [list $count $latest $latest_pin $earliest $earliest_pin]
    }
    if {$group eq "macro"} {
      lappend macro_lines [list $arrival $name $cell]
    }
    if {$slew > $steepest} {
      set steepest $slew
    }
  }
  lassign [dict get $stats all] count latest latest_pin earliest earliest_pin
  set report [open $out/${corner}_${mode}_clock_$clock.rpt w]
  puts $report "clock $clock sinks $count"
  puts $report [format "latest   %8.1f ps  %s" $latest $latest_pin]
  puts $report [format "earliest %8.1f ps  %s" $earliest $earliest_pin]
  puts $report [format "spread over every sink %8.1f ps" [expr {$latest - $earliest}]]
  set all_spread [expr {$latest - $earliest}]
  lassign [dict get $stats flop] flop_count flop_latest flop_latest_pin flop_earliest flop_earliest_pin
  if {!$flop_count} {
    close $report
    result FAIL "${clock}_flop_sinks" 0 "> 0"
    return
  }
  set skew [expr {$flop_latest - $flop_earliest}]
  puts $report "flip-flops $flop_count"
  puts $report [format "  latest   %8.1f ps  %s" $flop_latest $flop_latest_pin]
  puts $report [format "  earliest %8.1f ps  %s" $flop_earliest $flop_earliest_pin]
  puts $report [format "  spread   %8.1f ps" $skew]
  puts $report "macro clock pins [llength $macro_lines]"
  foreach line [lsort -real -index 0 $macro_lines] {
    lassign $line arrival name cell
    puts $report [format "  %8.1f ps  %+7.1f ps from the earliest flip-flop  %s (%s)" \
      $arrival [expr {$arrival - $flop_earliest}] $name $cell]
  }
  puts $report [format "largest sink slew %8.1f ps" $steepest]
  close $report
  if {$insertion_limit eq "-"} {
    result INFO "${clock}_insertion_ps" [format %.1f $latest] -
    result INFO "${clock}_skew_ps" [format %.1f $all_spread] -
  } else {
    result [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}] "${clock}_insertion_ps" [format %.1f $latest] "<= $insertion_limit"
    result [expr {$all_spread <= $skew_limit ? "PASS" : "FAIL"}] "${clock}_skew_ps" [format %.1f $all_spread] "<= $skew_limit"
  }
  result INFO "${clock}_flop_skew_ps" [format %.1f $skew] -
  if {[llength $macro_lines]} {
    set offsets [lmap line $macro_lines {expr {[lindex $line 0] - $flop_earliest}}]
    result INFO "${clock}_macro_offsets_ps" [format %+.1f..%+.1f [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets]] -
  }
  result INFO "${clock}_sink_slew_ps" [format %.1f $steepest] -
}

if {$corner eq "slow"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  if {$mode eq "func"} {
    clock_tree core_clk 595 100
    foreach k $lanes {
      clock_tree lane_rclk$k 595 80
    }
    clock_tree pclk - -
  } else {
    clock_tree scan_clk - -
  }
}

puts $summary "END"
close $summary
