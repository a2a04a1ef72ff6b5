# Die and core of psc_top, sized from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set core_margin 0.54

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Own cells, partitions and SRAMs
set cell_area 0.0
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fakeram* [$master getName]]} {
      lappend srams $inst
    } else {
      lappend partitions $inst
    }
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {[llength $partitions] == 0 || [llength $srams] == 0} {
  error "die.tcl: expected partitions and SRAMs, found [llength $partitions] and [llength $srams]"
}

set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set partition_count [llength $partitions]
set macro_area [expr {$partition_count * $partition_width * $partition_height \
  + [llength $srams] * $sram_width * $sram_height}]

# Height from utilization and from the partition stack
# The top's own area is the core less the partition footprints, channels and
# lane strip included; it holds the own cells and the SRAMs, counted as the
# flow counts macros. The core is therefore the own cells and SRAMs at the
# target utilization plus the partitions, and the die adds the core margin on
# each side at the aspect ratio.
set utilization [expr {$::env(TOP_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT_RATIO)
set partition_area [expr {$partition_count * $partition_width * $partition_height}]
set sram_area [expr {[llength $srams] * $sram_width * $sram_height}]
set core_needed [expr {($cell_area + $sram_area) / $utilization + $partition_area}]
# (aspect * h - 2m)(h - 2m) = core_needed, solved for the die height h
set m2 [expr {2 * $core_margin}]
set qa $aspect
set qb [expr {-$m2 * ($aspect + 1)}]
set qc [expr {$m2 * $m2 - $core_needed}]
set height_from_area [expr {(-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]

# The stack: partition origins step by 0.192 um, where the top's M4 and M6
# tracks meet (flow/psc_top/macros.tcl), so the stripe pitch is the partition
# height plus the smallest channel, two keep-outs, rounded up to that step.
# No signal crosses a channel.
set track_step 0.192
set channel_min [expr {2 * $::env(MACRO_KEEPOUT)}]
set stripe_pitch [snap_up [expr {$partition_height + $channel_min}] $track_step]
set channel [expr {$stripe_pitch - $partition_height}]
set height_from_stack [expr {$partition_count * $partition_height \
  + ($partition_count - 1) * $channel + 2 * ($core_margin + $::env(MACRO_KEEPOUT))}]

set die_height [snap_up [expr {max($height_from_area, $height_from_stack)}] $row_height]
set die_width [snap_up [expr {$aspect * $die_height}] $site_width]

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Band across the partitions' east edges
set band_width [expr {$die_width - $core_margin - $::env(LANE_STRIP_WIDTH) - $partition_width - $core_margin}]
set own_area [expr {($die_width - $m2) * ($die_height - $m2) - $partition_area}]

puts [format "die: own cells %.1f um2, SRAMs %.1f um2, %d partitions %.3f x %.3f um" \
  $cell_area $sram_area $partition_count $partition_width $partition_height]
puts [format "die: stripe pitch %.3f um, channels %.3f um" $stripe_pitch $channel]
puts [format "die: height %.2f um from area, %.2f um from the partition stack" \
  $height_from_area $height_from_stack]
puts [format "die: %.3f x %.3f um (%.0f um2), band %.2f um wide, own area %.1f um2, own cells and SRAMs at %.1f%%" \
  $die_width $die_height [expr {$die_width * $die_height}] $band_width $own_area \
  [expr {100.0 * ($cell_area + $sram_area) / $own_area}]]
