source flow/common/clock.tcl

# The partitions' clock pins come off the clock net, so that the tree builder balances the top's own
# registers alone. They get a branch of their own after the tree.
detach_macro_clocks

# A tree for each region of the top's registers (clock_regions.tcl); the tree builder builds below
# the region roots and the axi_clk port alone.
source flow/mmu/clock_regions.tcl
set ::clock_region_nets [clock_regions_build]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [concat $::clock_region_nets axi_clk]]
