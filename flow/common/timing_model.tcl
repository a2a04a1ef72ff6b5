# Timing view of a level for the level above

# Inputs that switch: every input but the clocks and the static inputs that
# VIEW_STATIC_INPUTS names (patterns), which the level above ties off
proc timing_model_data_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set static {}
  if {[info exists ::env(VIEW_STATIC_INPUTS)]} {
    set static $::env(VIEW_STATIC_INPUTS)
  }
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set is_static 0
    foreach pattern $static {
      if {[string match $pattern $name]} {
        set is_static 1
      }
    }
    if {!$is_static} {
      lappend ports $port
    }
  }
  return $ports
}

proc read_lines {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

# write_timing_model gives each input one scalar setup and hold value, taken
# with the SDC's input transition at the port, and it sets the SDC's OCV
# derates aside while it times the block, so that its check values carry no
# derate; the level above derates only the view's delay arcs. Written once
# with a sharp edge and without derates, the partition's view read setup
# about 90 ps better than flat timing where the top drove slow edges into a
# pin (flat-3); written at the transition limit for setup and a sharp edge for
# hold, still without derates, it read -17.8 to +33.6 ps off flat timing on
# the forty worst partition inputs of the release databases.
#
# So each check value becomes a table over the input's own transition
# (constrained_pin_transition), from one write_timing_model run at each of
# VIEW_CHECK_EDGES (ps, the last at the limit), and each takes the derates
# back: at every edge the session reads each data input's worst setup and hold
# slack, rise and fall, with the SDC's derates and with none, and adds the
# difference to the check values of that input at that edge. The slack of an
# input's worst path against a register is a constant minus its check value,
# so the difference is what the derates add to that value. It is read over
# all clocks that capture the input and added to the arcs of each (in the
# partition, scan_clk reaches the same flops through the same tree below its
# root mux). Paths to outputs are set false for that, as the view's
# input-to-output arcs are delay arcs, which the level above derates itself;
# the session must end after the view is written. An input with a check arc
# but no timed path in the SDC stops the view. Every other value (the clocked
# outputs and the input-to-output arcs) comes from the run at the limit.
# Each data input then carries the limit as its max_transition, which the
# level above must meet.
proc view_input_slacks {data_inputs} {
  set slacks {}
  foreach port $data_inputs {
    set entry {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend entry [get_property $port $property]
    }
    dict set slacks [get_full_name $port] $entry
  }
  return $slacks
}

# What the earliest path to each clocked output saves on the latest (ps), by
# output, clock port and output edge
proc view_output_shifts {} {
  set shifts [dict create]
  set largest 0.0
  set largest_pin ""
  foreach clock [all_clocks] {
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach port [all_outputs] {
      set pin_name [get_full_name $port]
      foreach rf {rise fall} {
        set arrivals {}
        foreach side {max min} {
          set ends [find_timing_paths -from $clock -${rf}_to $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] == 0} break
          set points [get_property [lindex $ends 0] points]
          lappend arrivals [get_property [lindex $points end] arrival]
        }
        if {[llength $arrivals] != 2} continue
        set saved [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
        if {$saved < 0} {
          error "timing_model: the earliest path to $pin_name ($rf) from [get_name $clock] is later than the latest"
        }
        dict set shifts $pin_name $clock_port $rf $saved
        if {$saved > 5.0} {
          puts [format "timing_model: %s %s from %s: earliest path %.1f ps before the latest" \
            $pin_name $rf [get_name $clock] $saved]
        }
        if {$saved > $largest} {
          set largest $saved
          set largest_pin "$pin_name ($rf, [get_name $clock])"
        }
      }
    }
  }
  puts [format "timing_model: earliest paths save up to %.1f ps on %s" $largest $largest_pin]
  return $shifts
}

# Every number inside the quotes of a values line, less a shift
proc shift_quoted_values {line shift} {
  set result ""
  set rest $line
  while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
    append result [string range $rest 0 [lindex $whole 0]]
    set numbers [split [string range $rest {*}$inner] ","]
    append result [join [lmap number $numbers {format %.5f [expr {[string trim $number] - $shift}]}] ", "]
    append result "\""
    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
  }
  return "$result$rest"
}

proc write_view_model {name corner file limit_ps} {
  set data_inputs [timing_model_data_inputs]
  set data_names [lmap port $data_inputs {get_full_name $port}]
  if {[info exists ::env(VIEW_CHECK_EDGES)]} {
    set edges $::env(VIEW_CHECK_EDGES)
  } else {
    set edges [list 5 [expr {$limit_ps / 4.0}] [expr {$limit_ps / 2.0}] [expr {$limit_ps * 0.75}] $limit_ps]
  }
  if {[lindex $edges end] != $limit_ps} {
    error "timing_model: the last check edge ([lindex $edges end] ps) is not the limit ($limit_ps ps)"
  }

  # One model at each edge, and the slacks with the SDC's derates
  set_false_path -to [all_outputs]
  set runs {}
  set derated {}
  set index 0
  foreach edge $edges {
    set_input_transition $edge $data_inputs
    set run_file $file.edge$index
    write_timing_model -library_name ${name}_$corner -cell_name $name $run_file
    lappend runs [read_lines $run_file]
    file delete $run_file
    lappend derated [view_input_slacks $data_inputs]
    incr index
  }
  # and with none
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set underated {}
  foreach edge $edges {
    set_input_transition $edge $data_inputs
    lappend underated [view_input_slacks $data_inputs]
  }
  set_input_transition 0 $data_inputs

  # Clocked outputs at the fast corner on their earliest path
  # write_timing_model gives each clock-to-output arc the latest path's delay.
  # The level above reads hold at the fast corner, where an output with a
  # short side path then arrived up to 52.5 ps earlier in flat timing than in
  # the view (lane_ready, whose reset term is shorter than its register's
  # path; views-flat on beam-route-8). So the fast view's arcs are lowered by
  # what the earliest path saves on the latest, edge by edge, read without
  # derates, which the level above applies to the arcs itself (with them,
  # every single-path output read 27 ps). The slow and typical views keep the
  # latest path for setup.
  set output_shift [dict create]
  if {$corner eq "fast"} {
    unset_path_exceptions -to [all_outputs]
    set output_shift [view_output_shifts]
  }

  # What the derates add to each check value: slack without less slack with
  set added {}
  set untimed {}
  set largest 0.0
  foreach pin_name $data_names {
    set per_edge {}
    for {set i 0} {$i < [llength $edges]} {incr i} {
      set with [dict get [lindex $derated $i] $pin_name]
      set without [dict get [lindex $underated $i] $pin_name]
      set values {}
      foreach a $with b $without {
        if {$a eq "" || $b eq "" || $a eq "INF" || $b eq "INF" || abs($a) > 1e20 || abs($b) > 1e20} {
          lappend values ""
        } else {
          lappend values [expr {$b - $a}]
          set largest [expr {max($largest, $b - $a)}]
        }
      }
      lappend per_edge $values
    }
    dict set added $pin_name $per_edge
  }

  set last [lindex $runs end]
  foreach run $runs {
    if {[llength $run] != [llength $last]} {
      error "timing_model: the views of $name at the check edges differ in length"
    }
  }
  set template_name ${name}_check_edges
  set axis [join [lmap edge $edges {format %.3f $edge}] ", "]
  set out {}
  set pin ""
  set timing_type ""
  set check_values 0
  set limits 0
  set limited {}
  set template_written 0
  set related ""
  set shift_rf ""
  set shift 0.0
  set shifted [dict create]
  for {set i 0} {$i < [llength $last]} {incr i} {
    set line [lindex $last $i]
    set is_value [regexp {^\s*values\(} $line]
    foreach run $runs {
      if {!$is_value && [lindex $run $i] ne $line} {
        error "timing_model: the views of $name at the check edges differ at line [expr {$i + 1}]: '$line' and '[lindex $run $i]'"
      }
    }
    if {!$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend out "${indent}lu_table_template($template_name) {"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"$axis\");"
      lappend out "${indent}}"
      set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set timing_type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type
    # Static inputs, which the level above ties off, keep the run at the limit
    set is_check [expr {([string match setup_* $timing_type] || [string match hold_* $timing_type])
      && $pin in $data_names}]
    if {$is_check && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{} $line -> indent rf]} {
      set line "${indent}${rf}_constraint($template_name) \{"
      set constraint_rf $rf
    } elseif {$is_check && $is_value} {
      set column [expr {([string match hold_* $timing_type] ? 2 : 0) + ($constraint_rf eq "fall" ? 1 : 0)}]
      set row {}
      for {set e 0} {$e < [llength $edges]} {incr e} {
        if {![regexp {values\("\s*([-0-9.eE+]+)\s*"\)} [lindex [lindex $runs $e] $i] -> value]} {
          error "timing_model: no scalar check value on $pin of $name at line [expr {$i + 1}]"
        }
        set more [lindex [dict get $added $pin] $e $column]
        if {$more eq ""} {
          lappend untimed $pin
          set more 0.0
        }
        lappend row [format %.5f [expr {$value + $more}]]
      }
      regexp {^(\s*)} $line -> indent
      set line "${indent}values(\"[join $row {, }]\");"
      incr check_values
    }
    # Clock-to-output tables of the fast view
    if {[regexp {^\s*timing\s*\(} $line]} {
      set related ""
      set shift_rf ""
    }
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> rf]} {
      set shift_rf ""
      if {[string match *_edge $timing_type] && [dict exists $output_shift $pin $related $rf]} {
        set shift_rf $rf
        set shift [dict get $output_shift $pin $related $rf]
        dict set shifted $pin $related $rf 1
      }
    } elseif {$shift_rf ne "" && [regexp {^\s*\}} $line]} {
      set shift_rf ""
    } elseif {$shift_rf ne "" && ![regexp {^\s*index_} $line] && [string first "\"" $line] >= 0} {
      set line [shift_quoted_values $line $shift]
    }
    lappend out $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin in $data_names} {
      lappend out "${indent}max_transition : $limit_ps;"
      lappend limited $pin
      incr limits
    }
  }
  if {!$template_written} {
    error "timing_model: no lu_table_template in the view of $name"
  }
  if {[llength $untimed]} {
    set untimed [lsort -unique $untimed]
    error "timing_model: [llength $untimed] inputs of $name have check arcs but no timed path in the SDC: [lrange $untimed 0 9]"
  }
  if {[llength [lsort -unique $limited]] != [llength $data_names] || $limits != [llength $data_names]} {
    set missing {}
    foreach pin_name $data_names {
      if {$pin_name ni $limited} {
        lappend missing $pin_name
      }
    }
    set repeated {}
    foreach pin_name [lsort -unique $limited] {
      if {[llength [lsearch -all -exact $limited $pin_name]] > 1} {
        lappend repeated $pin_name
      }
    }
    error "timing_model: $limits limits for [llength $data_names] data inputs of $name (missing: $missing, repeated: $repeated)"
  }
  set missed {}
  dict for {pin_name by_clock} $output_shift {
    dict for {clock_port by_rf} $by_clock {
      foreach rf [dict keys $by_rf] {
        if {![dict exists $shifted $pin_name $clock_port $rf]} {
          lappend missed "$pin_name/$clock_port/$rf"
        }
      }
    }
  }
  if {[llength $missed]} {
    error "timing_model: [llength $missed] earliest-path shifts found no arc in the view of $name: [lrange $missed 0 9]"
  }
  set stream [open $file w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts [format "timing_model: %s, %d check tables over edges of %s ps with up to %.1f ps of derate, %d input limits" \
    $file $check_values [join $edges /] $largest $limits]
}
