# Slice global route settings

# Vertical tracks are the scarce ones: the wide M5 supply straps take 31% of
# M5, and the decoder's staging words rise to the SRAM pins under the SRAM
# row. With the platform's 25% on every layer, M3 and M5 overflowed there
# (61 gcells after three rounds in a probe of run 08). M3 and M5 are therefore
# held back less, and M2 more, to keep room for pin access.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.2
