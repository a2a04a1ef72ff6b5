# Keep-outs, well taps and end caps of psc_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout $::env(MACRO_KEEPOUT)

# Keep-outs around macros
# A hard placement blockage rings every partition and SRAM. It is made here
# rather than with the macros because the macro placer refuses blockages.
set pad [expr {round($keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
    [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]
}

# Taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keepout \
  -halo_width_y $keepout
