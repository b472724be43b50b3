# The back end column between the central channel's mouth and the control corner carries the bank
# miss buses, the command bus and the walker's west pins. At the platform's derating of 0.25 its
# vertical gcells overflowed, and the router sent about 90 nets and a clock net round the walker
# (500 um each). The layers above M2 are derated less, the upper ones most, since the partitions
# leave M7 free and M5 and M6 mostly free over the channels.
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
