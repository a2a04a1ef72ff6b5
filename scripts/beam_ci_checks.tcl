# Constraint, placement and supply checks of the placed beam partition, one mode a session
#
# CHECK_DB names the database and CHECK_MODE the SDC mode (flow, func or shift).
# Ends with BEAM CI CHECK PASS, or FAIL and exit status 1.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set mode $::env(CHECK_MODE)
set ::MODE $mode
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# Items that one category of check_setup lists
proc setup_items {flag} {
  set file [file join $::env(LOG_DIR) "ci_check_setup_[string trimleft $flag -].txt"]
  check_setup -verbose $flag > $file
  set items {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s+(\S.*)$} $line -> item]} {
      lappend items $item
    }
  }
  close $stream
  return $items
}

# The resets are asynchronous inputs: no input delay, bounded by set_max_delay.
set asynchronous_inputs {core_rst_n lane_rst_n}

set items [setup_items -unconstrained_endpoints]
verdict [expr {![llength $items]}] $mode/unconstrained "[llength $items] unconstrained endpoints: [lrange $items 0 4]"

set items [lsearch -all -inline -not -regexp [setup_items -no_input_delay] "^([join $asynchronous_inputs |])$"]
verdict [expr {![llength $items]}] $mode/input_delay "[llength $items] inputs without a delay: [lrange $items 0 4]"

set items [setup_items -no_output_delay]
verdict [expr {![llength $items]}] $mode/output_delay "[llength $items] outputs without a delay: [lrange $items 0 4]"

set items [setup_items -no_clock]
verdict [expr {![llength $items]}] $mode/unclocked "[llength $items] unclocked register pins: [lrange $items 0 4]"

set items [setup_items -loops]
verdict [expr {![llength $items]}] $mode/loops "[llength $items] combinational loop lines: [lrange $items 0 4]"

set items [setup_items -generated_clocks]
verdict [expr {![llength $items]}] $mode/generated_clocks "[llength $items] generated clock problems: [lrange $items 0 4]"

# In the flow's merged view every flop sees its functional clock and scan_clk
# through the root mux, which is expected there only.
if {$mode ne "flow"} {
  set items [setup_items -multiple_clock]
  verdict [expr {![llength $items]}] $mode/multiple_clocks "[llength $items] register pins with several clocks: [lrange $items 0 4]"
}

# Placement, macros and supplies, once
if {$mode eq "flow"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bad_macros {}
  set macro_count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend bad_macros [$inst getName]
    }
  }
  verdict [expr {![llength $bad_macros]}] placement/macros "$macro_count macros, [llength $bad_macros] illegal: $bad_macros"

  set legal [expr {![catch {check_placement -verbose} message]}]
  verdict $legal placement/legal [expr {$legal ? "check_placement is clean" : $message}]

  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr {![llength $unconnected]}] supply/pins "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 4]"

  foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -error_file [file join $::env(LOG_DIR) ci_grid_$net.rpt]} message]}]
    verdict $ok supply/$net [expr {$ok ? "check_power_grid is clean" : $message}]
  }
}

# Placed timing, for the log
if {$mode eq "func"} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

if {$failures} {
  puts "BEAM CI CHECK FAIL: $mode, $failures failed"
  exit 1
}
puts "BEAM CI CHECK PASS: $mode"
