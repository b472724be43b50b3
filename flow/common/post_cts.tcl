# after the tree: the macro clock pins join the register tree, the root is
# delayed to the block's planned insertion delay where the block sets one,
# and the constraints are read again so that port budgets count from the
# registers' mean clock arrival; then setup and hold repair and legalisation
hang_macro_clocks {*}[expr {[info exists ::env(MACRO_CLOCK_LEVEL)] ? [list $::env(MACRO_CLOCK_LEVEL) $::env(MACRO_CLOCK_BUFFER)] : {}}]
if {[info exists ::env(CLOCK_INSERTION_PS)]} {
  delay_clock_root $::env(CLOCK_INSERTION_PS) $::env(CLOCK_DELAY_CELLS)
}

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
