# Routing resources for global routing

# The only overflow at the platform's 25% adjustment was three gcells, one
# track each, at the west edge of an SRAM in the first column, where the wires
# into its M4 pins meet the traffic past it (top-route-3, 31% usage overall).
# A 15% adjustment gives those pin edges their tracks back.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
