# After global placement: own scan chains, then cell-free strips at the SRAM pins
#
# The strips are placement blockages. Made with the floorplan, they sent
# global placement into divergence (GPL-0305), so they are made here and the
# detailed placement that follows moves the few cells in them out.

# Lane strip open again for the port buffers (flow/psc_top/tapcell.tcl)
set strip_block [ord::get_db_block]
set strip_core [$strip_block getCoreArea]
set strip_found 0
foreach blockage [$strip_block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$strip_core xMin] && [$box yMin] == [$strip_core yMin] && [$box yMax] == [$strip_core yMax]
      && [$box getDX] < 10000} {
    odb::dbBlockage_destroy $blockage
    incr strip_found
  }
}
if {$strip_found != 1} {
  error "post_global_place: $strip_found lane strip blockages found, one expected"
}

# uc_sync capture register at its pin
# The register that samples uc_sync, and the buffers and reset gate in front
# of it, stand beside the port, as the output registers stand beside theirs,
# so that the port's budget is not spent on wire across the band (flat-4
# missed by 1.8 ps there). Detailed placement legalizes them where they are
# put.
set sync_block [ord::get_db_block]
set sync_port [$sync_block findBTerm uc_sync]
set sync_box [[lindex [$sync_port getBPins] 0] getBBox]
set sync_core [$sync_block getCoreArea]
set sync_x [expr {min([$sync_box xMin], [$sync_core xMax]) - 2000}]
set sync_y [expr {([$sync_box yMin] + [$sync_box yMax]) / 2}]
set sync_nets [list [$sync_port getNet]]
set sync_registers {}
set sync_gates {}
for {set depth 0} {$depth < 4 && [llength $sync_registers] == 0 && [llength $sync_nets]} {incr depth} {
  set next {}
  foreach net $sync_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend sync_registers $inst
      } else {
        lappend sync_gates $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set sync_nets $next
}
set sync_registers [lsort -unique $sync_registers]
set sync_gates [lsort -unique $sync_gates]
if {[llength $sync_registers] != 1} {
  error "post_global_place: [llength $sync_registers] registers sample uc_sync within three cells, one expected"
}
foreach inst [concat $sync_gates $sync_registers] {
  $inst setLocation $sync_x $sync_y
  puts "uc_sync: [$inst getName] moved beside the port"
}

source [file join [file dirname [info script]] .. .. scripts scan_stitch.tcl]

set block [ord::get_db_block]
set site_width 0.054
set keepout $::env(MACRO_KEEPOUT)
set srams [dict create]
foreach cell [get_cells -filter "ref_name == fakeram_256x64"] {
  set inst [sta::sta_to_db_inst $cell]
  dict set srams [$inst getName] $inst
}

# Routing room at the SRAM pins
# Every SRAM pin is on M4 along the west edge, about 140 of them in 42 um. With
# cells allowed up to the row cut, the last rows before the pins held the
# write path's hold buffers, several to a pin, so a 2 um strip west of each
# SRAM is kept free of cells to leave the pins' wires room.
# The strip starts west of the row cut and of the end caps that close each row
# there (two sites), which must stay in place.
set pin_strip 2.0
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set core_left [[$block getCoreArea] xMin]
dict for {k sram} $srams {
  set box [$sram getBBox]
  set row_end [expr {[$box xMin] - round($keepout * $dbu)}]
  set row_end [expr {$core_left + (($row_end - $core_left) / $site_dbu) * $site_dbu}]
  set strip_right [expr {$row_end - 2 * $site_dbu}]
  odb::dbBlockage_create $block [expr {$strip_right - round($pin_strip * $dbu)}] [$box yMin] $strip_right [$box yMax]
}
puts [format "pin_strips: %.1f um strips kept free of cells west of the SRAMs" $pin_strip]
