# Swap every plain flop for its scan twin (DFFHQN to SDFH, DFFLQN to SDFL)
#
# The kit's scan_replace fails on ASAP7, and odb's swapMaster refuses masters
# with a different pin count, so each flop is rebuilt under its own name with
# the same D, CLK and QN nets. SE goes to the scan enable port and SI to the
# flop's own D net until the chains are stitched after global placement.
# Flops with an asynchronous reset (the reset synchronizers) have no scan twin
# and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL"} {
  error "scan_swap: no port $enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_bterm connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${size}_${suffix}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin SDF${edge}${size}_${suffix} for $master_name"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}

puts "scan_swap: $swapped flops swapped to scan flops"
