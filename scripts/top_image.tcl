# Outlines of the placed top for scripts/top_image.py
# Usage: IMAGE_DB=FILE.odb IMAGE_BOXES=FILE.txt openroad -exit -no_init scripts/top_image.tcl

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set stream [open $::env(IMAGE_BOXES) w]

proc write_box {stream kind box} {
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $stream "dbu [$block getDbUnitsPerMicron]"
write_box $stream die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "psc_beam"} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind sram
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set kind tap
  } else {
    set kind cell
  }
  write_box $stream $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    write_box $stream pin [$bpin getBBox]
  }
}
close $stream
