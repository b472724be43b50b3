source flow/common/clock.tcl

# The partitions' clock pins come off the clock net, so that the tree builder balances the top's own
# registers alone. They get a branch of their own after the tree.
detach_macro_clocks
