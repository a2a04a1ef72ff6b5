# Hold buffers of a routed level by the path that each one pads, one mode and corner a session
# Usage: openroad -exit -no_init scripts/hold_causes.tcl with HOLD_LEVEL
# (psc_beam, psc_top), HOLD_DB, HOLD_SPEF, HOLD_MODE (func, shift),
# HOLD_CORNER (slow, fast), HOLD_OUT, and for the top HOLD_VIEWS (the
# partition's views). scripts/hold_causes.py joins the four sessions.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
set level $::env(HOLD_LEVEL)
set corner $::env(HOLD_CORNER)
set ::MODE $::env(HOLD_MODE)

# Libraries
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib$suffix
  }
}
if {$level eq "psc_top"} {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $::env(HOLD_VIEWS)/psc_beam_$corner.lib
}

read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc

set block [ord::get_db_block]

# Clock group of every flip-flop: the root multiplexer or top-level tree
# whose network reaches its clock pin, and the leaf net that drives it
proc trace_clock {net group} {
  global clock_group clock_leaf
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {([$master isSequential] && ![string match ICG* [$master getName]]) || [$master isBlock]} {
          if {![info exists clock_group([$inst getName])]} {
            set clock_group([$inst getName]) $group
            set clock_leaf([$inst getName]) [$net getName]
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}

if {$level eq "psc_beam"} {
  foreach {mux group} {u_lane_clock_mux lane u_core_clock_mux core} {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match "$mux.*" [$inst getName]] && ![[$inst getMaster] isSequential]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            trace_clock [$iterm getNet] $group
            set found 1
          }
        }
      }
    }
    if {!$found} {
      error "hold_causes: no clock multiplexer $mux"
    }
  }
} else {
  # The SRAM launch registers hang behind the schedule's buffers
  foreach inst [$block getInsts] {
    if {[string match clock_balance_sram_launch_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      set driven_by_launch 0
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_balance_sram_launch_* [[$iterm getInst] getName]]} {
          set driven_by_launch 1
        }
      }
      if {!$driven_by_launch} {
        trace_clock $output sram_launch
      }
    }
  }
  foreach {mux group} {u_pclk_mux pclk u_core_clk_mux core} {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match "$mux.*" [$inst getName]] && ![[$inst getMaster] isSequential]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            trace_clock [$iterm getNet] $group
            set found 1
          }
        }
      }
    }
    if {!$found} {
      error "hold_causes: no clock multiplexer $mux"
    }
  }
}

# Instance names as the database spells them, without the timer's escapes
proc db_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}

# What a path starts from
proc start_kind {pin} {
  global clock_group
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    foreach {pattern kind} {
      lane_word* lane_input lane_rst_n* reset_input core_rst_n reset_input presetn reset_input
      scan_in* scan_input scan_en scan_input test_mode scan_input
      vec_* core_input reg_* core_input slot_start core_input asm_* core_input coef_commit core_input
      beam_index* core_input uc_sync core_input p* apb_input
    } {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
    return other_input
  }
  set cell [db_name [get_cells -of_objects $pin]]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "psc_beam"} {
    return partition_output
  }
  if {[info exists clock_group($cell)]} {
    return "$clock_group($cell)_register"
  }
  return unknown_start
}

# What a path ends at
proc end_kind {pin} {
  global clock_group
  if {[get_property $pin is_port]} {
    return output_port
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {$ref eq "fakeram_256x64"} {
    return sram_input
  }
  if {$ref eq "psc_beam"} {
    return partition_input
  }
  set name [db_name $cell]
  set pin_name [get_property $pin lib_pin_name]
  if {[string match ICG* $ref]} {
    return clock_gate
  }
  set group unknown
  if {[info exists clock_group($name)]} {
    set group $clock_group($name)
  }
  if {$pin_name eq "SI"} {
    return "${group}_scan_input"
  }
  if {$pin_name eq "SE"} {
    return "${group}_scan_enable"
  }
  return "${group}_register"
}

# Each hold buffer: the endpoint behind it with the least hold slack, and
# that endpoint's worst hold path in this session
set out [open $::env(HOLD_OUT) w]
puts $out [join {buffer endpoint slack_ps startpoint start_kind end_kind launch_leaf capture_leaf} \t]
set count 0
set untraced 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr count
  set output [get_pins [$inst getName]/Y]
  set worst ""
  foreach endpoint [get_fanout -from $output -flat -endpoints_only] {
    set slack [get_property $endpoint slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $endpoint $slack]
    }
  }
  if {$worst eq ""} {
    incr untraced
    puts $out [join [list [$inst getName] - - - - untimed - -] \t]
    continue
  }
  lassign $worst endpoint slack
  set path [lindex [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] 0]
  set start [get_property $path startpoint]
  global clock_leaf
  set launch_leaf -
  set capture_leaf -
  if {![get_property $start is_port]} {
    set start_cell [db_name [get_cells -of_objects $start]]
    if {[info exists clock_leaf($start_cell)]} {
      set launch_leaf $clock_leaf($start_cell)
    }
  }
  if {![get_property $endpoint is_port]} {
    set end_cell [db_name [get_cells -of_objects $endpoint]]
    if {[info exists clock_leaf($end_cell)]} {
      set capture_leaf $clock_leaf($end_cell)
    }
  }
  puts $out [join [list [$inst getName] [get_full_name $endpoint] [format %.2f $slack] \
    [get_full_name $start] [start_kind $start] [end_kind $endpoint] $launch_leaf $capture_leaf] \t]
}
close $out
puts "hold_causes: $level $::MODE $corner: $count hold buffers, $untraced with no timed endpoint"
