# Read-back of one level's hand-off views in a fresh session (scripts/handoff_check.sh)

set level $::env(CHECK_LEVEL)
set dir $::env(CHECK_DIR)
set part $::env(CHECK_PART)
set corners {slow typical fast}
set failures 0

source $::env(CHECK_PLATFORM_TCL)

proc result {ok item text} {
  if {$ok} {
    puts "PASS $::level $item: $text"
  } else {
    puts "FAIL $::level $item: $text"
    incr ::failures
  }
}

# Runs a read and returns its warnings and errors, which all count as faults
proc messages_of {script} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $script} message]
  set text [utl::teeStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|ERROR|Warning:|Error:} $line]} {
      lappend found [string trim $line]
    }
  }
  if {$failed && [lsearch -glob $found "*$message*"] < 0} {
    lappend found "error: $message"
  }
  return $found
}

proc report_messages {item messages what} {
  if {[llength $messages]} {
    result 0 $item "[llength $messages] messages while $what"
    foreach line [lrange $messages 0 19] {
      puts "  $line"
    }
  }
}

proc nominal {file} {
  set stream [open $file]
  set head [read $stream 20000]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] ||
      ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
    return ""
  }
  return [format "%.3f V, %.1f C" $voltage $temperature]
}

proc libraries_since {before} {
  set names {}
  foreach lib [get_libs *] {
    if {$lib ni $before} {
      lappend names [get_name $lib]
    }
  }
  return $names
}

proc difference {first second} {
  set only_first {}
  foreach name $first {
    if {$name ni $second} {
      lappend only_first $name
    }
  }
  set only_second {}
  foreach name $second {
    if {$name ni $first} {
      lappend only_second $name
    }
  }
  return "[llength $only_first] not in the LEF ([join [lrange $only_first 0 4] {, }]), [llength $only_second] missing ([join [lrange $only_second 0 4] {, }])"
}

proc file_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Every view must be there
set views [list $dir/$level.gds $dir/$level.lef $dir/$level.v]
foreach corner $corners {
  lappend views $dir/${level}_$corner.lib $dir/${level}_$corner.spef
}
lappend views $dir/${level}_func.sdc $dir/${level}_shift.sdc
set missing {}
foreach view $views {
  if {![file isfile $view] || [file size $view] == 0} {
    lappend missing [file tail $view]
  }
}
foreach view [concat [file_list CHECK_MACRO_LEFS] [file_list CHECK_MACRO_LIBS_slow] \
                [file_list CHECK_MACRO_LIBS_typical] [file_list CHECK_MACRO_LIBS_fast]] {
  if {![file isfile $view]} {
    lappend missing $view
  }
}
if {$part eq "views"} {
  result [expr {![llength $missing]}] files \
    [expr {[llength $missing] ? "missing: [join [lsort -unique $missing] {, }]" : "[llength $views] views"}]
}
if {[llength $missing]} {
  if {$part eq "sdc"} {
    result 0 "sdc $::env(CHECK_MODE)" "not read, since views are missing"
  }
  puts "END"
  exit 1
}

# Kit and macro LEFs, then the level's own
read_lef $::env(CHECK_TECH_LEF)
foreach lef [concat $::env(CHECK_CELL_LEFS) [file_list CHECK_MACRO_LEFS]] {
  read_lef $lef
}
set kit_libs [[ord::get_db] getLibs]
set messages [messages_of [list read_lef $dir/$level.lef]]
set own_masters {}
foreach lib [[ord::get_db] getLibs] {
  if {$lib ni $kit_libs} {
    foreach master [$lib getMasters] {
      lappend own_masters $master
    }
  }
}

# Liberty of every corner, the kit's and the macros' first
define_corners {*}$corners
foreach corner $corners {
  set before [get_libs *]
  foreach lib [concat $::env(CHECK_LIBS_$corner) [file_list CHECK_MACRO_LIBS_$corner]] {
    read_liberty -corner $corner $lib
  }
  set corner_libs($corner) [libraries_since $before]
  set before [get_libs *]
  set liberty_messages($corner) [messages_of [list read_liberty -corner $corner $dir/${level}_$corner.lib]]
  set own_libs($corner) [libraries_since $before]
}

# Netlist, linked against the LEFs and the Liberty
set link_messages [messages_of [list read_verilog $dir/$level.v]]
lappend link_messages {*}[messages_of [list link_design $level]]
set linked [expr {![catch {ord::get_db_block} block] && $block ne "NULL"}]

if {$part eq "sdc"} {
  set mode $::env(CHECK_MODE)
  set item "sdc $mode"
  if {!$linked} {
    result 0 $item "the netlist did not link, so the SDC was not read"
    puts "END"
    exit 1
  }

  # A standalone SDC sources nothing and calls no helper
  set file $dir/${level}_$mode.sdc
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set outside {}
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*source\s|/opt/|at_mean_arrival|mean_clock_arrival} $line]} {
      lappend outside "line $number: $line"
    }
  }
  report_messages $item $outside "checking for commands from outside the SDC"

  set messages [messages_of [list read_sdc $file]]
  report_messages $item $messages "reading [file tail $file]"
  if {![llength $outside] && ![llength $messages]} {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    result 1 $item "[llength $lines] lines read without a message, clocks [join $clocks {, }]"
  }
  puts "END"
  exit [expr {$failures > 0}]
}

# LEF: one block macro named as the level, with supply pins and obstructions
set item lef
set lef_pins {}
set lef_supply_pins {}
report_messages $item $messages "reading $level.lef"
if {![llength $messages]} {
  set names [lmap master $own_masters {$master getName}]
  if {$names ne [list $level]} {
    result 0 $item "macros [join $names {, }], expected $level alone"
  } else {
    set master [lindex $own_masters 0]
    set supplies {}
    set signal_pins {}
    set bare {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        if {[llength [$mterm getMPins]]} {
          lappend supplies "[$mterm getName] ($type)"
          lappend lef_supply_pins [$mterm getName]
        }
      } else {
        lappend signal_pins [$mterm getName]
        if {![llength [$mterm getMPins]]} {
          lappend bare [$mterm getName]
        }
      }
    }
    set obstructions [llength [$master getObstructions]]
    set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
    if {[$master getType] ne "BLOCK" || [llength $supplies] < 2 || !$obstructions || [llength $bare]} {
      result 0 $item "class [$master getType], supply pins with shapes: [join $supplies {, }], $obstructions obstructions, [llength $bare] signal pins without shapes"
    } else {
      result 1 $item "$level, $size, [llength $signal_pins] signal pins, [join $supplies {, }], $obstructions obstructions"
    }
    set lef_pins [lsort $signal_pins]
  }
}

# GDS: its one top cell is the LEF's macro
set item gds
set gds_cells {}
set gds_tops {}
if {![file isfile $::env(CHECK_GDS_CELLS)]} {
  result 0 $item "the GDS was not read ($::env(CHECK_GDS_CELLS) is missing)"
} else {
  set stream [open $::env(CHECK_GDS_CELLS)]
  foreach line [split [read $stream] "\n"] {
    switch -- [lindex $line 0] {
      top {lappend gds_tops [lindex $line 1]}
      cell {lappend gds_cells [lindex $line 1]}
    }
  }
  close $stream
  if {$gds_tops ne [list $level]} {
    result 0 $item "top cells [join $gds_tops {, }], expected $level alone"
  } else {
    result 1 $item "top cell $level, [llength $gds_cells] cells"
  }
}

# Netlist
set item netlist
report_messages $item $link_messages "reading and linking $level.v"
if {!$linked && ![llength $link_messages]} {
  result 0 $item "the netlist did not link"
} elseif {$linked && ![llength $link_messages]} {
  set masters {}
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  set no_gds {}
  foreach master [dict keys $masters] {
    if {$master ni $gds_cells} {
      lappend no_gds $master
    }
  }
  set no_liberty {}
  foreach corner $corners {
    foreach master [dict keys $masters] {
      set found 0
      foreach lib $corner_libs($corner) {
        if {[llength [get_lib_cells -quiet $lib/$master]]} {
          set found 1
          break
        }
      }
      if {!$found} {
        lappend no_liberty "$master ($corner)"
      }
    }
  }
  set faults {}
  if {[llength $no_gds]} {
    lappend faults "not in the GDS: [join [lsort $no_gds] {, }]"
  }
  if {[llength $no_liberty]} {
    lappend faults "no Liberty cell: [join [lrange $no_liberty 0 9] {, }]"
  }
  if {$ports ne $lef_pins} {
    lappend faults "ports differ from the LEF's pins: [difference $ports $lef_pins]"
  }
  if {[llength $faults]} {
    result 0 $item [join $faults "; "]
  } else {
    result 1 $item "[llength [$block getInsts]] instances of [dict size $masters] masters, each in the LEFs, the GDS and the Liberty of every corner; [llength $ports] ports as in the LEF"
  }
}

# Liberty at each corner, as the kit's own at that corner
foreach corner $corners {
  set item "liberty $corner"
  report_messages $item $liberty_messages($corner) "reading ${level}_$corner.lib"
  if {[llength $liberty_messages($corner)]} continue
  set cells {}
  foreach lib $own_libs($corner) {
    foreach cell [get_lib_cells -quiet $lib/*] {
      lappend cells [get_name $cell]
    }
  }
  set expected ""
  foreach lib $::env(CHECK_LIBS_$corner) {
    if {[file extension $lib] eq ".lib"} {
      set expected [nominal $lib]
      break
    }
  }
  set found [nominal $dir/${level}_$corner.lib]
  set pins {}
  foreach lib $own_libs($corner) {
    foreach pin [get_lib_pins -quiet $lib/$level/*] {
      set name [get_name $pin]
      if {![string match {*\[*} $name] && [llength [get_lib_pins -quiet $lib/$level/$name\[*\]]]} continue
      lappend pins $name
    }
  }
  # write_timing_model lists the supply ports as plain pins without timing
  set signal_pins {}
  set supply_pins {}
  foreach name [lsort $pins] {
    if {$name in $lef_supply_pins} {
      lappend supply_pins $name
    } else {
      lappend signal_pins $name
    }
  }
  if {$cells ne [list $level]} {
    result 0 $item "cells [join $cells {, }], expected $level alone"
  } elseif {$expected eq "" || $found ne $expected} {
    result 0 $item "written at '$found', the kit's $corner corner is '$expected'"
  } elseif {![llength $lef_pins] || $signal_pins ne $lef_pins} {
    result 0 $item "signal pins differ from the LEF's: [difference $signal_pins $lef_pins]"
  } else {
    set supplies [expr {[llength $supply_pins] ? ", [join $supply_pins { and }] as plain pins" : ""}]
    result 1 $item "$level at $found, [llength $signal_pins] signal pins as in the LEF$supplies"
  }
}

# Parasitics at each corner, on the netlist
foreach corner $corners {
  set item "spef $corner"
  if {!$linked} {
    result 0 $item "the netlist did not link, so the SPEF was not read"
    continue
  }
  set messages [messages_of [list read_spef -corner $corner $dir/${level}_$corner.spef]]
  report_messages $item $messages "reading ${level}_$corner.spef"
  if {![llength $messages]} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      result 1 $item "read without a message, $unannotated drivers without parasitics"
    } else {
      result 0 $item "no annotation report after reading"
    }
  }
}

puts "END"
exit [expr {$failures > 0}]
