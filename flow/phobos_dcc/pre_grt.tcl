# Top global route settings

# The platform holds back 25% of every layer. In top run 13, on slice run
# 24's pins, the first route kept 77 overflows after its 30 congestion
# iterations: 42 on M6 and 19 on M7, most of them where the RB0 and RB1
# write lanes enter the west slices' port bands from the west edge (gcells
# of 3 tracks asked for 4), and a few over the spine's SRAMs, where the
# buses pass on M5 to M7. M6 and M7 carry 31% and 6% of their capacity in
# all, so they are held back by 10%, and M5 by 20%; M2 to M4, where pin
# access and the spine's cells are, keep the platform's 25%.
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
