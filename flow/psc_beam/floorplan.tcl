# Stripe outline from the synthesized cell area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]

# Core edges sit on whole rows, and on a grid that both the placement sites
# (0.054 um) and the M5 tracks (0.048 um) divide, so straps and rows line up
# the same way in every copy of the stripe.
set grid_x 0.432
set margin_x 1.296
set margin_y [expr {2 * $row_height}]

set rows [expr {round(($::env(STRIPE_HEIGHT) - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$cell_area / ($::env(STRIPE_UTILIZATION) / 100.0) / $core_height}]
set core_width [expr {ceil($core_width / $grid_x) * $grid_x}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Stripe: %.1f um2 of cells at %s%%, %d rows, die %s, core %s" \
  $cell_area $::env(STRIPE_UTILIZATION) $rows $::env(DIE_AREA) $::env(CORE_AREA)]
