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
  set stream [open $file w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  puts [format "timing_model: %s, %d check tables over edges of %s ps with up to %.1f ps of derate, %d input limits" \
    $file $check_values [join $edges /] $largest $limits]
}
