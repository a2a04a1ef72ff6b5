# Vt swaps for the last setup misses, chosen on the extracted partition
# Environment: SWAP_DB (the filled partition), SWAP_LIST (written: a cell and
# its new master on each line), and the flow's variables.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SWAP_DB)

# The timer takes extracted parasitics only from a SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(SWAP_LIST)].spef
write_spef $spef
read_spef $spef
file delete $spef

# The project's SDC in the flow's merged mode, read once the parasitics are
# in, so that every port budget counts from the routed tree's mean arrival
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# A swap must lift its endpoint to this margin and leave every endpoint of
# the cell at the flow's hold margin (HOLD_SLACK_MARGIN, which the final
# report stage does not keep)
set target 10.0
set hold_target 10.0

proc worst_paths {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $::target -sort_by_slack] {
    lappend found [list [$path_end pin] [[$path_end path] pins]]
  }
  return $found
}

proc hold_at {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {abs($slack) < 1e20 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

puts [format "setup_swap: before, setup %.1f ps, hold %.1f ps, %d endpoints under %.0f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [llength [worst_paths]] $target]

# Along each path from its endpoint back, one flavour faster at a time
# Each round takes the paths again, since a swap can move an endpoint's
# worst path onto other cells.
set swapped [dict create]
for {set round 0} {$round < 4} {incr round} {
  set count [dict size $swapped]
  foreach path [worst_paths] {
    lassign $path end pins
    foreach pin [lreverse $pins] {
      if {[get_property $end slack_max] >= $target} break
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [dict exists $swapped [$inst getName]]} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> function flavor]} continue
      set before [get_property $end slack_max]
      foreach faster [expr {$flavor eq "R" ? "L SL" : "SL"}] {
        set candidate ${function}_ASAP7_75t_$faster
        if {![llength [get_lib_cells -quiet */$candidate]]} continue
        replace_cell $cell $candidate
        if {[get_property $end slack_max] > $before + 0.05 && [hold_at $cell] >= $hold_target} {
          dict set swapped [$inst getName] $candidate
          puts [format "setup_swap: %s %s to %s, %s from %.1f to %.1f ps" [$inst getName] $master $candidate \
            [get_full_name $end] $before [get_property $end slack_max]]
          break
        }
        replace_cell $cell $master
      }
    }
  }
  if {[dict size $swapped] == $count} break
}

puts [format "setup_swap: after %d swaps, setup %.1f ps, hold %.1f ps, %d endpoints under %.0f ps" \
  [dict size $swapped] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [llength [worst_paths]] $target]

set stream [open $::env(SWAP_LIST) w]
dict for {name master} $swapped {
  puts $stream [list $name $master]
}
close $stream
