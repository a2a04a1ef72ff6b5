# Power grid of psc_top
# Rails on M1 and M2, straps on M5 and M6 over the top's own area, and M7
# straps across the whole die that join the partitions' M6 supply pins.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
set keepout $::env(MACRO_KEEPOUT)

# Top grid
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 at a 5.4 um pitch: at 10.8 um the static drop inside the southern
# partition was 2.29% on VSS against 2% (top-route-1).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells psc_beam \
  -halo [list $keepout $keepout $keepout $keepout] -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps over the macro pick up its M4 supply pins
# The SRAMs' pins are all on M4 along their west edge. The core grid's M5
# straps, with their stacked vias down to the rails, stood 0.6 um from that
# edge in the second column and left the router no way in (DRT-0255 on
# u_deskew_buffer1's data and address pins), so the core grid keeps 2 um
# clear of that edge. On the other edges it keeps only the keep-out: with
# 2 um all round, the 7.9 um between two SRAMs of a column held no M6 strap,
# and the rows there, fed from the band's edge, dropped 8.7% (top-route-3).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [list 2.0 $keepout $keepout $keepout] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
