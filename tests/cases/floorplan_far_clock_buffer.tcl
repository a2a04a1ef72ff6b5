# Deliberate defect for the floorplan check: the buffer behind the core_clk
# pin moved 20 um west. The check must fail clock_entry/core_clk.

set block [ord::get_db_block]
set buffer [$block findInst clock_port_core_clk]
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x - 20 * [$block getDbUnitsPerMicron]}] $y
