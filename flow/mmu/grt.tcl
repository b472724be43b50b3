# The back end column between the central channel's mouth and the control corner carries the bank
# miss buses, the command bus and the walker's west pins. At the platform's derating of 0.25 its
# vertical gcells overflowed, and the router sent about 90 nets and a clock net round the walker
# (500 um each). The layers above M2 are derated less, the upper ones most, since the partitions
# leave M7 free and M5 and M6 mostly free over the channels.
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
# In a trial with the tree's wires buffered every 50 um, the incremental route
# of timing repair overflowed the column by one vertical track (GRT-0232, x 353 um), so M5 keeps
# more of its tracks.
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0

# Clock nets that drive no register (the partitions' branch, the region trunks and root delays) on
# the two upper layers, as the tree step's estimate assumes, not on M4 and M5
set_routing_layers -clock M6-M7

# Nets along the die's top and bottom edges (mmu_edge_nets in the partitions' script) get three
# times the minimum spacing.
source flow/mmu/partitions.tcl
if {[[ord::get_db_block] findNonDefaultRule EDGE_SPACED] eq "NULL"} {
  create_ndr -name EDGE_SPACED -spacing {M2:M7 *3}
}
set edge_nets [mmu_edge_nets 120 6]
foreach net $edge_nets {
  assign_ndr -ndr EDGE_SPACED -net [$net getName]
}
utl::info FLW 940 "[llength $edge_nets] nets along the die's top and bottom edges routed at three times the minimum spacing: [lmap net $edge_nets {$net getName}]"
