# Bad input for flat_timing.tcl: one flip-flop in u_beam5 gets its core_clk
# 150 ps late, on the wire into its clock pin, so the flip-flops' skew
# exceeds 100 ps while every SRAM clock pin stays where it was
set late_pin ""
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_beam5/* $name]} continue
  set late_pin $pin
  break
}
if {$late_pin eq ""} {
  error "flat_late_register_clock: no core_clk flip-flop in u_beam5"
}
foreach driver [get_pins -of_objects [get_nets -of_objects $late_pin]] {
  if {[get_property $driver direction] eq "output"} {
    set_assigned_delay -net -from $driver -to $late_pin 150
  }
}
puts "flat_late_register_clock: [get_full_name $late_pin] clocked 150 ps late"
