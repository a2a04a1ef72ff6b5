# Scan chains of a stitched database: structure, functional domains and netlist
#
# Run by scan_shift_check.sh, which simulates the netlist written here.

set work $::env(SCAN_WORK)
set platform $::env(PLATFORM_DIR)

# Libraries, slow corner
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {![llength $files]} {
      error "scan_shift_check: no $group $vt Liberty in $platform"
    }
    read_liberty [lindex [lsort $files] end]
  }
}
foreach lib [split [string trim $::env(SCAN_EXTRA_LIBS)]] {
  read_liberty $lib
}

read_db $::env(SCAN_DB)

# Optional edit of the loaded copy (used by the failing cases)
if {$::env(SCAN_EDIT) ne ""} {
  puts "scan_shift_check: applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

set block [ord::get_db_block]

# Functional clock of every register
# The SDC runs in this namespace, so our own names start with scan_shift_.
set ::env(MODE) func
read_sdc $::env(SCAN_SDC)
array unset scan_shift_domain
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -clock $clock -cells] {
    lappend scan_shift_domain([[sta::sta_to_db_inst $cell] getName]) $clock_name
  }
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Scan input loads reachable from a net through buffers and inverters. Each
# entry is {kind object inverted}: kind is flop, port or partition.
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list partition [list $inst $pin] $inverted]
      }
      continue
    }
    if {[is_scan_flop $inst]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      }
      continue
    }
    set cell [$master getName]
    if {[regexp {^(BUF|HB|INV)} $cell -> kind]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
          lappend found {*}[scan_loads [$out getNet] $flip]
        }
      }
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Trace each chain from its scan input
set ports {}
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  lappend ports $i
}
if {![llength $ports]} {
  error "scan_shift_check: no scan_in ports"
}

set report [open $work/chains.txt w]
set order [open $work/chain_flops.txt w]
set all_on_chains 0
foreach i $ports {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set inverted 0
  set flops 0
  set segments {}
  set domains {}
  set problem ""
  set seen [dict create]
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open after [expr {$flops ? "flop $flops" : "scan_in"}]"
      break
    }
    set loads [scan_loads $net $inverted]
    if {[llength $loads] == 0} {
      set problem "no scan load after [expr {$flops ? "flop $flops" : "scan_in"}]"
      break
    }
    if {[llength $loads] > 1} {
      set problem "fork of [llength $loads] after [expr {$flops ? "flop $flops" : "scan_in"}]"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$i\]"} {
        set problem "ends at $object"
      }
      break
    }
    if {$kind eq "partition"} {
      lassign $object inst pin
      set out_pin [string map {scan_in scan_out} $pin]
      lappend segments "[$inst getName]/$pin"
      set net [output_net $inst $out_pin]
      continue
    }
    set name [$object getName]
    if {[dict exists $seen $name]} {
      set problem "loop at $name"
      break
    }
    dict set seen $name 1
    incr flops
    puts $order "$i $flops $name"
    set inverted [expr {!$inverted}]
    set flop_domains [expr {[info exists scan_shift_domain($name)] ? $scan_shift_domain($name) : "none"}]
    foreach clock $flop_domains {
      if {$clock ni $domains} {
        lappend domains $clock
      }
    }
    if {[llength $flop_domains] != 1} {
      lappend domains "$name:[join $flop_domains +]"
    }
    set net [output_net $object QN]
  }
  incr all_on_chains $flops
  puts $report [join [list $i $flops $inverted [join $domains +] [join $segments +] $problem] "\t"]
}
close $order

# Scan flops that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
puts $report [join [list total $all_on_chains $scan_flops] "\t"]
close $report
puts "scan_shift_check: [llength $ports] chains, $all_on_chains of $scan_flops scan flops traced"

# Netlist and the test bench's instance of it
write_verilog $work/netlist.v

set instance [open $work/scan_shift_dut.svh w]
puts $instance "  [$block getName] dut ("
set connections {}
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  if {[dict exists $buses $base]} continue
  dict set buses $base [$bterm getIoType]
}
dict for {base direction} $buses {
  switch -glob -- $base {
    scan_in { set signal scan_in }
    scan_out { set signal scan_out }
    scan_clk { set signal scan_clk }
    scan_en { set signal scan_en }
    test_mode { set signal test_mode }
    default { set signal [expr {$direction eq "INPUT" ? "'0" : ""}] }
  }
  lappend connections "    .$base ($signal)"
}
puts $instance [join $connections ",\n"]
puts $instance "  );"
close $instance
