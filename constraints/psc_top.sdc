# psc_top constraints (ps, fF) for the modes func, shift and flow

# Mode selection
# Sign-off reads func and shift. The layout flow reads flow, in which test_mode
# and scan_en are left free, so that shift paths are timed and hold-repaired
# together with the functional ones.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "psc_top.sdc: unknown mode $mode"
}
set lanes {0 1 2 3 4 5 6 7}

# Clocks
# The functional clocks exist in func, scan_clk in shift, and all of them in
# flow.
if {$mode ne "shift"} {
  create_clock -name core_clk -period 909 [get_ports core_clk]
  set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
  set_clock_uncertainty -hold 8 [get_clocks core_clk]

  foreach k $lanes {
    create_clock -name lane_rclk$k -period 3199.6 [get_ports lane_rclk$k]
    set_clock_uncertainty -setup 96 [get_clocks lane_rclk$k]
    set_clock_uncertainty -hold 8 [get_clocks lane_rclk$k]
  }

  create_clock -name pclk -period 10000 [get_ports pclk]
  set_clock_uncertainty -setup 300 [get_clocks pclk]
  set_clock_uncertainty -hold 8 [get_clocks pclk]
}

if {$mode ne "func"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
}

# Test control
# In func the root multiplexers select the functional clocks, no flop selects
# its scan input, and the tester holds the scan side low. In shift scan_clk
# drives every flop, the functional clocks are held low, and scan_en stays
# free so that shift and capture paths are both timed.
if {$mode eq "func"} {
  # test_mode is 0 in functional operation
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is 0 in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # scan_clk is held low in functional operation
  set_case_analysis 0 [get_ports scan_clk]
  # scan inputs are held low in functional operation
  set_case_analysis 0 [get_ports scan_in*]
}
if {$mode eq "shift"} {
  # test_mode is 1 in shift and capture
  set_case_analysis 1 [get_ports test_mode]
  # The functional clocks are held low in test
  set_case_analysis 0 [get_ports {core_clk pclk lane_rclk*}]
}

# In flow mode scan_clk and the functional clocks meet only at the root clock
# multiplexers of the top and of each partition, which pass one of them at a
# time.
if {$mode eq "flow"} {
  set_clock_groups -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk pclk lane_rclk*}]
}

# Derates
# The SRAM has only a typical view, so it takes the wider derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port electrical environment
# Timing views are written without the driver, which write_timing_model would
# otherwise count into every arc.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

set core_inputs [get_ports uc_sync]
set core_outputs [get_ports beam_sym*]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set scan_inputs [get_ports scan_in*]
set scan_enable [get_ports scan_en]
set scan_outputs [get_ports scan_out*]

# Reference for each interface
# Flat timing of the whole chip sees every partition's registers, so there the
# mean over a clock's registers lies far from the top's own port registers. A
# session that defines the dict ::port_references names each interface's
# reference itself, by a command that is given the interface, its clock and
# its ports. An interface missing from the dict is an error, never a fallback.
proc port_reference {interface clock ports} {
  if {![info exists ::port_references]} {
    return [at_mean_arrival $clock]
  }
  if {![dict exists $::port_references $interface]} {
    error "psc_top.sdc: no port reference for $interface"
  }
  return [{*}[dict get $::port_references $interface] $interface $clock $ports]
}

# In shift the registers behind every data port run on scan_clk, so every
# data port gets half of its period, as the scan ports do. The flow mode
# gives the functional ports these budgets too, so that the repair also
# mends their hold against scan_clk: with the scan ports alone, the APB
# inputs missed shift hold by up to 10.2 ps at sign-off (top-route-1).
# These come first and the functional budgets are added to them in flow
# mode, since sign-off's helper refuses to replace an input delay that has a
# reference pin when the SDC is read again after the tree is built.
if {$mode ne "func"} {
  set shift_interfaces [list \
    core $core_inputs $core_outputs \
    apb $apb_inputs $apb_outputs \
    scan $scan_inputs $scan_outputs \
    scan_enable $scan_enable {}]
  foreach k $lanes {
    lappend shift_interfaces lane$k [get_ports lane_word$k*] [get_ports lane_ready$k]
  }
  foreach {interface inputs outputs} $shift_interfaces {
    set outside [port_reference $interface scan_clk [concat $inputs $outputs]]
    set_input_delay {*}$outside -max 5000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    if {[llength $outputs]} {
      set_output_delay {*}$outside -max 5000 $outputs
      set_output_delay {*}$outside -min 0 $outputs
    }
  }
}
set add [expr {$mode eq "flow" ? "-add_delay" : ""}]

if {$mode ne "shift"} {
  foreach k $lanes {
    set lane_ports [concat [get_ports lane_word$k*] [get_ports lane_ready$k]]
    set outside [port_reference lane$k lane_rclk$k $lane_ports]
    set_input_delay {*}$outside -max 1440 {*}$add [get_ports lane_word$k*]
    set_input_delay {*}$outside -min 0 {*}$add [get_ports lane_word$k*]
    set_output_delay {*}$outside -max 1440 {*}$add [get_ports lane_ready$k]
    set_output_delay {*}$outside -min 0 {*}$add [get_ports lane_ready$k]
  }

  set outside [port_reference core core_clk [concat $core_inputs $core_outputs]]
  set_input_delay {*}$outside -max 591 {*}$add $core_inputs
  set_input_delay {*}$outside -min 0 {*}$add $core_inputs
  set_output_delay {*}$outside -max 591 {*}$add $core_outputs
  set_output_delay {*}$outside -min 0 {*}$add $core_outputs

  set outside [port_reference apb pclk [concat $apb_inputs $apb_outputs]]
  set_input_delay {*}$outside -max 5000 {*}$add $apb_inputs
  set_input_delay {*}$outside -min 0 {*}$add $apb_inputs
  set_output_delay {*}$outside -max 5000 {*}$add $apb_outputs
  set_output_delay {*}$outside -min 0 {*}$add $apb_outputs
}

# Scan outputs in functional operation
# Each partition's scan output follows the last flop of a chain on core_clk or
# on its own lane clock. Through the partition's timing view that flop shows
# as the partition's lane_rclk pin, and in a flat netlist as a register on
# the lane clock. Nothing samples them in func, so they get only 100 ps
# outside, for the pad, in the cycle of the clock that launches them.
if {$mode eq "func"} {
  foreach k $lanes {
    set lane_registers [dict create]
    foreach cell [all_registers -clock lane_rclk$k -cells] {
      if {[get_property $cell ref_name] ne "psc_beam"} {
        dict set lane_registers [get_full_name $cell] 1
      }
    }
    for {set bit 0} {$bit < 16} {incr bit} {
      set port [get_ports [format {scan_out[%d]} [expr {16 * $k + $bit}]]]
      set clock core_clk
      foreach source [get_fanin -to $port -flat -startpoints_only] {
        if {[string match */lane_rclk [get_full_name $source]] ||
            [dict exists $lane_registers [get_full_name [get_cells -of_objects $source]]]} {
          set clock lane_rclk$k
        }
      }
      set outside [at_mean_arrival $clock]
      set_output_delay {*}$outside -max 100 $port
      set_output_delay {*}$outside -min 0 $port
    }
  }

  # The top's own chains are on core_clk or pclk
  set pclk_registers {}
  foreach cell [all_registers -clock pclk -cells] {
    lappend pclk_registers [get_full_name $cell]
  }
  for {set bit 128} {$bit < 136} {incr bit} {
    set port [get_ports [format {scan_out[%d]} $bit]]
    set clock core_clk
    foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only] {
      if {[get_full_name $cell] in $pclk_registers} {
        set clock pclk
      }
    }
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max 100 $port
    set_output_delay {*}$outside -min 0 $port
  }
}

# Asynchronous resets
# Each reset port is synchronized where it is used, inside the top or the
# partition, so its path only needs a bound on the wire and buffers to the
# synchronizers. Hold is meaningless against an asynchronous assertion.
set resets [get_ports {core_rst_n presetn lane_rst_n*}]
set_max_delay 909 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# APB bridge
# The request and acknowledge toggles cross between pclk and core_clk through
# two-flop synchronizers, and the address, data and response they qualify are
# held stable until the toggle has been seen. One core_clk period keeps every
# bit of a transfer ahead of the toggle that qualifies it.
if {$mode ne "shift"} {
  set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
  set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
}
