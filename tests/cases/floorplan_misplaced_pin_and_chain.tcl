# Deliberate defects for the floorplan check: a lane pin moved to the east edge,
# and the head of the last core chain fed from a lane flop. The check must fail
# pins/sides and both chains.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

place_pin -pin_name {lane_word[5]} -layer M4 \
  -location [list [expr {[$die xMax] / double($dbu) - 0.25}] 12.0] \
  -pin_size {0.5 0.024} -force_to_die_boundary

proc first_flop {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal]} {
        foreach load [[$out getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "SI"} {
            return [$load getInst]
          }
        }
      }
    }
  }
  error "no flop after $port"
}

set lane_flop [first_flop {scan_in[0]}]
set core_flop [first_flop {scan_in[15]}]
set scan_input [$core_flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$lane_flop findITerm QN] getNet]
