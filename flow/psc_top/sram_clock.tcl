# SRAM clock buffers
#
# Sourced by cts_post.tcl once each SRAM clock pin hangs on its nearest leaf
# of the register tree. Each SRAM gets a clock buffer of its own beside its
# pin, fed from the register tree's first net, the earliest that the tree
# offers. clock_schedule.tcl later adds delay in front of it up to the start
# of the skew window. The buffers' long wires load that net and move the
# whole tree about 20 ps later, so they are hung there before the leaves are
# balanced.

set sram_block [ord::get_db_block]
set sram_clock_master BUFx4_ASAP7_75t_L
set ::sram_taps [dict create]
foreach cell [get_cells -filter "ref_name == fakeram_256x64"] {
  set name [get_full_name $cell]
  set inst [$sram_block findInst $name]
  set clock_iterm [$inst findITerm clk]
  set leaf_net [$clock_iterm getNet]
  set box [$clock_iterm getBBox]
  set buffer_name sram_clock_[string map {. _ / _} $name]
  set buffer [odb::dbInst_create $sram_block [[ord::get_db] findMaster $sram_clock_master] $buffer_name]
  set output_net [odb::dbNet_create $sram_block ${buffer_name}_out]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  $clock_iterm connect $output_net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set ::sram_taps $name [dict create buffer $buffer leaf $leaf_net]
}

set sram_root_net [$sram_block findNet clknet_0_core_clk_root_regs]
if {$sram_root_net eq "NULL"} {
  error "sram_clock: no net clknet_0_core_clk_root_regs in the register tree"
}
dict for {name tap} $::sram_taps {
  [[dict get $tap buffer] findITerm A] connect $sram_root_net
  puts "sram_clock: $name clocked from [$sram_root_net getName] (its leaf was [[dict get $tap leaf] getName])"
}
