# hand-off views of a finished block for the level above, one corner a
# session (VIEW_CORNER slow, typical or fast), since with several corners
# loaded every timing view gets the slow corner's delays; the slow session
# also writes the abstract, the netlist and the parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# libraries of the one corner
set lib_files [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($lib_files) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# parasitics: ASAP7 has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/${design}_$corner.spef
write_spef $spef

# the functional constraints without the boundary drivers, since the
# model would otherwise count an input driver into every arc, the clock
# pin's included
set sdc [open $::env(BLOCK_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell\s}]
close $sdc
set view_sdc $views/${design}_views.sdc
set out [open $view_sdc w]
puts $out [join $lines "\n"]
close $out
set ::env(SDC_MODE) func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $view_sdc
read_spef $spef

# the model counts from the clock pin, with no source latency
set_clock_latency -source 0 [all_clocks]
set tag [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
}
