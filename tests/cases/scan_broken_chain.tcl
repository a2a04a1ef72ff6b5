# Deliberate test fault: chain 3 is cut at its 50th flop, whose SI is left open
#
# Sourced by scripts/scan_shift_check.sh --edit on the loaded copy of the
# database, so the database on disk is unchanged. The check must fail chain 3.

set block [ord::get_db_block]
set chain 3
set cut_at 50

# Next scan input along a net, through buffers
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

set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set flop 1} {$flop <= $cut_at} {incr flop} {
  set si [next_scan_input $net]
  if {$si eq ""} {
    error "scan_broken_chain: chain $chain has fewer than $cut_at flops"
  }
  set net [[[$si getInst] findITerm QN] getNet]
}
puts "scan_broken_chain: SI of [[$si getInst] getName] left open"
$si disconnect
