# Slice global route settings

# Vertical tracks are the scarce ones: the wide M5 supply straps take 31% of
# M5, and the decode staging SRAM's 530 pins face the 26-um channel between
# it and encode staging B, whose mouth the decoder's logic fills. With the
# platform's 25% on every layer, M3 and M5 overflowed there, and with 15% and
# 10% the route after hold repair still did. M3 and M5 are therefore held
# back only a little, and M2 more, to keep room for pin access.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.08
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.15
