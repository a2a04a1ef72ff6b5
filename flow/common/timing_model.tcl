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
# with the SDC's input transition at the port. Written with a sharp edge, the
# partition's view read setup about 90 ps better than flat timing where the
# top drove slow edges into a pin (flat-3). So we write the view twice: at
# the transition limit for setup and everything else, and with a sharp edge
# for hold, which that makes the tighter. Each data input then carries the
# limit as its max_transition, which the level above must meet.
proc write_view_model {name corner file limit_ps} {
  set sharp_file $file.sharp
  set edge_file $file.edge
  set data_inputs [timing_model_data_inputs]

  set_input_transition 0 $data_inputs
  write_timing_model -library_name ${name}_$corner -cell_name $name $sharp_file
  set_input_transition $limit_ps $data_inputs
  write_timing_model -library_name ${name}_$corner -cell_name $name $edge_file
  set_input_transition 0 $data_inputs

  set sharp [read_lines $sharp_file]
  set edge [read_lines $edge_file]
  if {[llength $sharp] != [llength $edge]} {
    error "timing_model: the two views of $name differ in length ([llength $sharp] and [llength $edge] lines)"
  }
  set data_names [lmap port $data_inputs {get_full_name $port}]
  set out {}
  set pin ""
  set timing_type ""
  set hold_values 0
  set limits 0
  set limited {}
  for {set i 0} {$i < [llength $edge]} {incr i} {
    set line [lindex $edge $i]
    set sharp_line [lindex $sharp $i]
    set is_value [regexp {^\s*values\(} $line]
    if {!$is_value && $line ne $sharp_line} {
      error "timing_model: the two views of $name differ at line [expr {$i + 1}]: '$line' and '$sharp_line'"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set timing_type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type
    if {$is_value && [string match hold_* $timing_type]} {
      set line $sharp_line
      incr hold_values
    }
    lappend out $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin in $data_names} {
      lappend out "${indent}max_transition : $limit_ps;"
      lappend limited $pin
      incr limits
    }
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
  file delete $sharp_file $edge_file
  puts "timing_model: $file, setup at a $limit_ps ps input edge, $hold_values hold values from a sharp edge, $limits input limits"
}
