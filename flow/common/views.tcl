# hand-off views of a finished block for the level above, one corner a
# session (VIEW_CORNER slow, typical or fast), since with several corners
# loaded every timing view gets the slow corner's delays; the slow session
# also writes the abstract, the netlist and the parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] view_arcs.tcl]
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

# the functional constraints without the boundary drivers and port delays
set view_sdc $views/${design}_views.sdc
write_view_sdc $::env(BLOCK_SDC) $view_sdc
set ::env(SDC_MODE) func
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $view_sdc
read_spef $spef

# the model counts from the clock pin, with no source latency
set_clock_latency -source 0 [all_clocks]
set clock [lindex [all_clocks] 0]
set data_inputs [all_inputs -no_clocks]
set clock_ports [delete_from_list [all_inputs] $data_inputs]

# The model is written at one clock slew. Its arcs are timed again against the clock pin's slew,
# which the top's tree sets, and each check also against the data pin's slew.
set slews {5 10 20 40 80 160 320}
set_input_transition [lindex $slews 0] $clock_ports
set tag [dict get {slow ss typical tt fast ff} $corner]
set model $views/${design}_$tag.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $model

# every arc timed again
set inputs [concat {*}[lmap port $data_inputs {list $port $clock}]]
set checks [time_checks $inputs $clock_ports $slews]
set outputs [concat {*}[lmap port [all_outputs] {list $port $clock}]]
set arrivals [time_arrivals $outputs $clock_ports $slews]

# The top reads each boundary net as a lumped load and the tables are interpolated, which left
# views up to 2.8 ps kinder than flat timing of the same netlists, so every arc is moved 3 ps
# toward the pessimistic side.
set guard 3.0
dict for {type count} [rewrite_model $model $checks $arrivals $slews $guard] {
  puts "views: $count $type groups"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
}
