# after the tree: the macro clock pins join the register tree, and the
# constraints are read again so that port budgets count from the registers'
# mean clock arrival; then setup and hold repair and legalisation
hang_macro_clocks

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
