# Bad input for flat_timing.tcl: one SRAM gets its core_clk 150 ps late, on
# the wire into its clock pin, so the spread over every sink exceeds 100 ps
# while the flip-flops' own spread stays as it was
set late_pin [lindex [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"] 0]
if {$late_pin eq ""} {
  error "flat_late_sram_clock: no SRAM clock pin"
}
foreach driver [get_pins -of_objects [get_nets -of_objects $late_pin]] {
  if {[get_property $driver direction] eq "output"} {
    set_assigned_delay -net -from $driver -to $late_pin 150
  }
}
puts "flat_late_sram_clock: [get_full_name $late_pin] clocked 150 ps late"
