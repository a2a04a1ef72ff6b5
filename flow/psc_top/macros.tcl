# Partition stack and SRAM columns of psc_top

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set keepout $::env(MACRO_KEEPOUT)

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Beam number from an instance name such as u_beam5 or u_deskew_buffer5.u_sram.u_ram
proc beam_of {inst} {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {[llength $numbers] != 1} {
    error "macros.tcl: no single beam number in [$inst getName]"
  }
  return [lindex $numbers 0]
}

proc by_beam {insts} {
  set found [dict create]
  foreach inst $insts {
    dict set found [beam_of $inst] $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
    error "macros.tcl: beams [dict keys $found] found, 0 to 7 expected"
  }
  return $found
}

proc place_fixed {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
}

proc macros_of {master} {
  set found {}
  foreach cell [get_cells -filter "ref_name == $master"] {
    lappend found [sta::sta_to_db_inst $cell]
  }
  return $found
}

set partitions [by_beam [macros_of psc_beam]]
set srams [by_beam [macros_of fakeram_256x64]]

set core [$block getCoreArea]
set core_left [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right [to_um [$core xMax]]
set core_top [to_um [$core yMax]]

set partition_master [[dict get $partitions 0] getMaster]
set partition_width [to_um [$partition_master getWidth]]
set partition_height [to_um [$partition_master getHeight]]
set sram_master [[dict get $srams 0] getMaster]
set sram_width [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]

# Partition stack
# Beam 0 is at the north. The stripes stand at the pitch that die.tcl derived:
# the partition height plus two keep-outs, rounded up to 0.192 um. Each
# partition's origin goes on a multiple of 0.192 um, where the top's M4 and M6
# tracks (pitches 0.048 and 0.064 um from the die's origin) meet the
# partition's own, so that its pins stand on the top's tracks. On the row grid
# alone seven of the eight copies had their M4 pins 6 nm off track, and the
# router found no access point for one of them (DRT-0073).
set track_step 0.192
set stripe_pitch [snap_up [expr {$partition_height + 2 * $keepout}] $track_step]
set channel [expr {$stripe_pitch - $partition_height}]
set stack [expr {8 * $partition_height + 7 * $channel}]
if {$stack + 2 * $keepout > $core_top - $core_bottom + 1e-6} {
  error "macros.tcl: the stack of [format %.3f $stack] um and its keep-outs do not fit the core"
}
set partition_left [snap_down [expr {$core_left + $::env(LANE_STRIP_WIDTH)}] $core_left $site_width]
# The stack stands against the north end, one keep-out from the core's edge,
# so that no row runs over the partitions there. The rows south of it, over
# the partitions, carry the one M6 strap of each supply that joins the
# band's grid to the partitions' (PDN-0179 and a cut-off VDD grid when rows
# were left at both ends or cut at both, top-route-3).
set top_y [snap_down [expr {$core_top - $keepout - $partition_height}] 0 $track_step]
for {set k 0} {$k < 8} {incr k} {
  place_fixed [dict get $partitions $k] $partition_left [expr {$top_y - $k * $stripe_pitch}]
}
set south_gap [expr {$top_y - 7 * $stripe_pitch - $core_bottom}]
set north_gap [expr {$core_top - $top_y - $partition_height}]
if {$south_gap < $keepout - 1e-6 || $north_gap < $keepout - 1e-6} {
  error [format "macros.tcl: end gaps %.3f and %.3f um are under the keep-out" $north_gap $south_gap]
}
puts [format "macros: partitions at x %.3f, stripe pitch %.3f um, channels %.3f um, ends %.3f and %.3f um" \
  $partition_left $stripe_pitch $channel $north_gap $south_gap]

# Band
# West to east: the first logic column, the first SRAM column, the second
# logic column, the second SRAM column and the output strip. Each logic area
# first takes its fixed strips: the keep-outs, and west of each SRAM the
# 2 um pin strip and the end caps (flow/psc_top/post_global_place.tcl). The
# width left for cells then goes 45, 25 and 30 percent to the three areas,
# because the first column holds everything that talks to the partitions and
# the broadcast's buffers. The output strip needs only about 150 um2 for the
# 256 output registers and their port buffers, but the core grid needs an M5
# strap between the second SRAM column and the core's edge: at 2.18 um the
# grid could not be closed there (PDN-0179), at 3.8 um it was.
set band_left [expr {$partition_left + $partition_width}]
set pin_strip [expr {2.0 + 2 * $site_width}]
set fixed(0) [expr {2 * $keepout + $pin_strip}]
set fixed(1) [expr {2 * $keepout + $pin_strip}]
set fixed(2) $keepout
set free [expr {$core_right - $band_left - 2 * $sram_width - $fixed(0) - $fixed(1) - $fixed(2)}]
if {$free < 3.0} {
  error [format "macros.tcl: only %.2f um of the band is left for cells" $free]
}
# An SRAM's east edge goes on an M3 track (0.009 um plus a multiple of 0.036
# um from the die's origin), so that the first track outside it is a whole
# pitch away. With the edge 7 nm east of a track (site grid), an M2 wire end
# at the next track stood 15 nm from the SRAM's obstruction against 18 nm,
# and detailed routing left that one spacing violation after 64 iterations
# (top-route-9). The west edge, with the pins and the pin strip, is left as
# it falls.
set m3_offset 0.009
set m3_pitch 0.036
proc east_on_track {left width offset pitch} {
  set east [expr {$offset + floor(($left + $width - $offset) / $pitch + 1e-6) * $pitch}]
  return [expr {$east - $width}]
}
set column_left(0) [east_on_track [expr {$band_left + $fixed(0) + 0.45 * $free}] $sram_width $m3_offset $m3_pitch]
set column_left(1) [east_on_track [expr {$column_left(0) + $sram_width + $fixed(1) + 0.25 * $free}] \
  $sram_width $m3_offset $m3_pitch]
puts [format "macros: band %.2f um, %.2f um for cells, logic areas %.2f, %.2f and %.2f um wide" \
  [expr {$core_right - $band_left}] $free \
  [expr {$column_left(0) - $band_left}] \
  [expr {$column_left(1) - $column_left(0) - $sram_width}] \
  [expr {$core_right - $column_left(1) - $sram_width}]]

# SRAM columns
# Beam k's SRAM stands in column k mod 2, centred on the stripes of beams
# 2r and 2r + 1, so that it faces its own partition. R0 puts the pins on the
# west edge, toward the column's logic. Its origin goes on the same track grid
# as the partitions': on the row grid the second column's top SRAM had its M4
# pins 12 nm off track, and detailed routing found no way into them
# (DRT-0255).
for {set k 0} {$k < 8} {incr k} {
  set pair [expr {$k / 2}]
  set upper [dict get $partitions [expr {2 * $pair}]]
  set lower [dict get $partitions [expr {2 * $pair + 1}]]
  set centre [expr {([to_um [[$upper getBBox] yMax]] + [to_um [[$lower getBBox] yMin]]) / 2.0}]
  set y [snap_down [expr {$centre - $sram_height / 2.0}] 0 $track_step]
  place_fixed [dict get $srams $k] $column_left([expr {$k % 2}]) $y
}


