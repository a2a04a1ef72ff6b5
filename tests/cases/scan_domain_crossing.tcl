# Deliberate test fault: chains 0 (lane_rclk) and 5 (core_clk) exchange flops 50 to 99
#
# Sourced by scripts/scan_shift_check.sh --edit on the loaded copy of the
# database. Both chains stay whole and keep their lengths but each crosses
# domains, so the check must fail exactly these two.

set block [ord::get_db_block]

# SI pins of a chain in shift order, through buffers
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_scan_input [$out getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc chain_inputs {block chain count} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inputs {}
  for {set flop 1} {$flop <= $count} {incr flop} {
    set si [next_scan_input $net]
    if {$si eq ""} {
      error "scan_domain_crossing: chain $chain has fewer than $count flops"
    }
    lappend inputs $si
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $inputs
}

set lane_chain [chain_inputs $block 0 100]
set core_chain [chain_inputs $block 5 100]

foreach index {49 99} {
  set lane_si [lindex $lane_chain $index]
  set core_si [lindex $core_chain $index]
  set lane_net [$lane_si getNet]
  set core_net [$core_si getNet]
  $lane_si disconnect
  $core_si disconnect
  $lane_si connect $core_net
  $core_si connect $lane_net
}
puts "scan_domain_crossing: flops 50 to 99 of chains 0 and 5 exchanged"
