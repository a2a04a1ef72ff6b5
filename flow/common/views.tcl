# Hand-off views of a routed level, one kind a session (VIEW_STEP: netlist, sdc or liberty)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set step $::env(VIEW_STEP)
set view_dir $::env(VIEW_DIR)

# Netlist and parasitics
# ASAP7 has one RC rule set, so the one extraction stands for every corner
# and is written under each corner's name.
if {$step eq "netlist"} {
  read_db $::env(VIEW_DB)
  set name [[ord::get_db_block] getName]
  write_verilog -remove_cells [find_physical_only_masters] $view_dir/$name.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/${name}_slow.spef
  file copy -force $view_dir/${name}_slow.spef $view_dir/${name}_typical.spef
  file copy -force $view_dir/${name}_slow.spef $view_dir/${name}_fast.spef
  exit
}

# Constraints of one mode
# Read after the tree and with the routed parasitics at every corner, as
# sign-off reads them, so that each port budget names the register clock pin
# nearest the mean arrival. write_sdc gives every value in the session's
# units and says nothing of them, so the units are stated at the top.
if {$step eq "sdc"} {
  set ::env(CORNERS) "slow typical fast"
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(VIEW_DB)
  set name [[ord::get_db_block] getName]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VIEW_SPEF)
  }

  set ::MODE $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set flat_file $view_dir/${name}_$::MODE.sdc.flat
  write_sdc -no_timestamp $flat_file

  sta::redirect_string_begin
  report_units
  set units [sta::redirect_string_end]
  if {![regexp {time 1(\S+)} $units -> time_unit] || ![regexp {capacitance 1(\S+)} $units -> cap_unit]} {
    error "views: no time or capacitance unit in '$units'"
  }
  set stream [open $flat_file]
  set body [read $stream]
  close $stream
  set stream [open $view_dir/${name}_$::MODE.sdc w]
  puts $stream "# $name, mode $::MODE: written by flow/common/views.tcl from [file tail $::env(VIEW_DB)]"
  puts $stream "set_units -time $time_unit -capacitance $cap_unit"
  puts -nonewline $stream $body
  close $stream
  file delete $flat_file
  exit
}

# Timing view and abstract
# As the partition's abstract (flow/psc_beam/abstract.tcl): the flow mode's
# SDC without port drivers, the routed parasitics, and check values as tables
# over the input edge up to the transition limit, with the SDC's derates. The
# clock ports keep a sharp edge: the chip's clock edges are not known here.
if {$step eq "liberty"} {
  set view_corner $::env(VIEW_CORNER)
  set ::env(CORNERS) $view_corner
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(VIEW_DB)
  set name [[ord::get_db_block] getName]

  set ::views_without_drivers 1
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]

  source $::env(PROJECT_FLOW_COMMON)/timing_model.tcl
  write_view_model $name $view_corner $view_dir/${name}_$view_corner.lib $::env(VIEW_INPUT_TRANSITION)

  if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$name.lef
  }
  exit
}

error "views: unknown VIEW_STEP $step"
