# Clock edges at the partitions' clock pins of a routed top, one corner a session
# Usage: openroad -exit -no_init scripts/clock_pin_edges.tcl with EDGE_DB
# (the top's routed .odb), EDGE_SPEF, EDGE_VIEWS (the partition's views) and
# EDGE_CORNER (slow, typical, fast). Prints the corner's line for
# flow/psc_beam/config.mk: the slowest edge over the eight copies, the larger
# of rise and fall, for each clock pin.

set platform /opt/orfs/flow/platforms/asap7
set corner $::env(EDGE_CORNER)
set ::MODE flow

set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $::env(EDGE_VIEWS)/psc_beam_$corner.lib

read_db $::env(EDGE_DB)
read_spef $::env(EDGE_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints psc_top.sdc]

set line "VIEW_CLOCK_EDGES_$corner ="
foreach pin_name {core_clk scan_clk lane_rclk} {
  set worst ""
  set where ""
  foreach cell [get_cells -filter "ref_name == psc_beam"] {
    set pin [get_pins [get_full_name $cell]/$pin_name]
    set edge [get_property $pin slew_max]
    if {$worst eq "" || $edge > $worst} {
      set worst $edge
      set where [get_full_name $cell]
    }
  }
  if {$worst eq "" || $worst <= 0} {
    error "clock_pin_edges: no edge at the partitions' $pin_name pins"
  }
  puts [format "clock_pin_edges: %s %s %.1f ps at %s" $corner $pin_name $worst $where]
  append line [format " %s %.1f" $pin_name $worst]
}
puts $line
