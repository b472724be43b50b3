# Liberty view of a finished level at one corner (HANDOFF_CORNER ss, tt or ff) in one mode
# (HANDOFF_MODE func or shift), and its abstract when HANDOFF_LEF is given. Each corner needs a
# session of its own, since with several corners loaded the fast view gets the slow corner's
# clock-to-output arcs. The functional view has no arcs on the scan inputs and outputs, which its
# constraints leave untimed, so scan shift is timed with the shift view.
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] view_arcs.tcl]
set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : ""}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]

# libraries of the one corner
set lib_files [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($lib_files) $::env(HANDOFF_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# the mode's constraints without the boundary drivers and port delays
file mkdir $::env(HANDOFF_WORK)
set view_sdc $::env(HANDOFF_WORK)/${library}_views.sdc
write_view_sdc $::env(HANDOFF_SDC) $view_sdc
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $view_sdc
set_propagated_clock [all_clocks]

# Sign-off's parasitics are read after the constraints. The constraints time the design to find
# their reference register, and the timer keeps each net's parasitics as first reduced, so with
# the parasitics read first every output would keep the constraints' load of 4 fF.
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# the model counts from the clock pins, with no source latency
set_clock_latency -source 0 [all_clocks]
set data_inputs [all_inputs -no_clocks]
set clock_ports [delete_from_list [all_inputs] $data_inputs]
set slews {5 10 20 40 80 160 320}
set_input_transition [lindex $slews 0] $clock_ports
set model $::env(HANDOFF_LIB)
write_timing_model -library_name $library -cell_name $design $model

# Each port is timed against the clock of its arcs in the model (axi_clk for the register port).
# A port that the model leaves without arcs, such as a scan port in the functional mode, keeps
# none.
set clock_of_pin {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_pin [get_name $source] $clock
  }
}
# In shift both clocks run at 10 ns in phase, so the reset pins, which test mode takes straight to
# the registers of both, have arcs to both clock pins.
set same [expr {$mode eq "shift" ? [list [get_name [get_ports clk]] [get_name [get_ports axi_clk]]] : {}}]
set related [model_related_pins $model $same]
set inputs {}
set outputs {}
foreach port [concat $data_inputs [all_outputs]] {
  set name [get_name $port]
  if {![dict exists $related $name]} {
    continue
  }
  set clock [dict get $clock_of_pin [dict get $related $name]]
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port $clock
  } else {
    lappend outputs $port $clock
  }
}

# every arc timed again
set checks [time_checks $inputs $clock_ports $slews]
set arrivals [time_arrivals $outputs $clock_ports $slews]

# Every arc moves 3 ps toward pessimism, as in the partitions' views, to cover interpolation
# between the table points.
set guard 3.0
dict for {type count} [rewrite_model $model $checks $arrivals $slews $guard] {
  puts "views: $count $type groups"
}

if {$lef ne ""} {
  write_abstract_lef -bloat_occupied_layers $lef
}
