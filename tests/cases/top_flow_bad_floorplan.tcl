# A placed top with one fault of each kind that scripts/top_floorplan_check.tcl
# must refuse: a mirrored SRAM, a 15 um channel, a cell inside a keep-out and
# a beam output on the north edge.
# Usage: TOP_ODB=GOOD.odb BAD_ODB=OUT.odb openroad -exit -no_init tests/cases/top_flow_bad_floorplan.tcl

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sram [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : ""}}] ?*] 0]
$sram setPlacementStatus PLACED
$sram setOrient MY

set lowest_partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "psc_beam"
      && [regexp -all -inline {\d+} [$inst getName]] eq "7"} {
    set lowest_partition $inst
  }
}
lassign [$lowest_partition getLocation] x y
$lowest_partition setPlacementStatus PLACED
$lowest_partition setLocation $x [expr {$y - 12 * $dbu}]

set cell [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]] ? $inst : ""}}] ?*] 0]
set box [$sram getBBox]
$cell setLocation [expr {[$box xMax] + round(0.1 * $dbu)}] [$box yMin]

set bpin [lindex [[$block findBTerm {beam_sym3[0]}] getBPins] 0]
set die [$block getDieArea]
set pin_box [lindex [$bpin getBoxes] 0]
set layer [$pin_box getTechLayer]
odb::dbBox_destroy $pin_box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 40000}] [expr {[$die yMax] - 200}] \
  [expr {[$die xMax] - 39976}] [$die yMax]

write_db $::env(BAD_ODB)
