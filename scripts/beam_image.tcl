# Cell outlines of a placed block by kind, for the picture that KLayout draws

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set boxes [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $boxes [format "outline %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^(SDF|DFF)} { set kind flop }
    {^(BUF|INV|HB)} { set kind buffer }
    {^(TAP|TIE)} { set kind tap }
    default { set kind logic }
  }
  set box [$inst getBBox]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $boxes
