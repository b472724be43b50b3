# after the tree: the SRAM clock pins join the register tree, the region
# taps are delayed to the later region's mean arrival, and the root to the
# planned insertion delay; then, as for every block, the constraints are
# read again so that port budgets count from the registers' mean clock
# arrival, and setup and hold are repaired
hang_macro_clocks $::env(MACRO_CLOCK_LEVEL) $::env(MACRO_CLOCK_BUFFER)

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap {region facts} $::clock_regions {clock_pins_mean [dict get $facts pins]}]]
dict for {region facts} $::clock_regions {
  delay_clock_load [[dict get $facts tap] getName]/A $latest 8.0 $::env(CLOCK_DELAY_CELLS) [dict get $facts pins]
}
delay_clock_root $::env(CLOCK_INSERTION_PS) $::env(CLOCK_DELAY_CELLS)

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
