# Hold buffers of a routed top, by the kind of endpoint that they pad
# Usage: openroad -exit -no_init scripts/hold_buffers.tcl with HOLD_DB (a
# routed .odb); writes one line a kind and the total.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Registers clocked behind the SRAM launch buffers (clock_schedule.tcl)
proc clock_group {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set name [[$driver getInst] getName]
  if {[string match clock_balance_sram_launch_* $name]} {
    return launch
  }
  return register
}

proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    return "SRAM input"
  }
  if {[$master getName] eq "psc_beam"} {
    return "partition input"
  }
  if {[$master isSequential]} {
    if {[clock_group $inst] eq "launch"} {
      return "SRAM launch register"
    }
    return "other register"
  }
  return ""
}

# Each hold buffer counts once, for the first endpoint found behind it
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+} [$inst getName]]} continue
  incr total
  set kind ""
  set nets [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 40 && $kind eq "" && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} {
        set kind "output port"
        break
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [endpoint_kind $iterm]
        if {$kind ne ""} break
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {$kind ne ""} break
    }
    set nets $next
  }
  if {$kind eq ""} {
    set kind "not traced"
  }
  dict incr counts $kind
}
dict for {kind count} [lsort -stride 2 $counts] {
  puts [format "hold_buffers: %-22s %5d" $kind $count]
}
puts [format "hold_buffers: %-22s %5d" total $total]
