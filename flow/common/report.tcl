# timing and size of one saved stage in functional mode:
# make bank-report STAGE=3_place
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# parasitics: placement estimates with the tree's M5 wires after the tree,
# global routes after global routing, extraction once detailed routed
proc stage_parasitics {stage} {
  if {[string match 4* $stage]} {
    set_wire_rc -clock -layer M5
  }
  if {[string match 5_1* $stage]} {
    estimate_parasitics -global_routing
  } elseif {[string index $stage 0] >= 5} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  } else {
    estimate_parasitics -placement
  }
}

# after the tree the port budgets count from the registers' mean arrival,
# which needs the parasitics before the constraints are read, and the
# constraints' loads need them again after
set ::env(SDC_MODE) func
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  stage_parasitics $stage
}
source $::env(BLOCK_SDC)
stage_parasitics $stage

# size
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set by_vt {L 0 R 0 SL 0}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr by_vt $vt
    if {[$master isSequential]} {
      incr flops
    }
  }
}
puts "stage $stage"
puts [format "cells %d (flops %d), cell area %.1f um2, macro area %.1f um2, taps %.1f um2" $cells $flops $cell_area $macro_area $tap_area]
puts [format "core %.1f um2, utilisation %.1f%%" $core_area [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
dict for {vt count} $by_vt {
  puts [format "vt %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# timing at the slow corner
set slow [sta::find_scene slow]
puts [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
if {[string index $stage 0] >= 4} {
  set fast [sta::find_scene fast]
  puts [format "hold wns %.1f ps, tns %.1f ps (fast)" [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} -digits 1
  report_clock_skew -setup -scenes slow
  report_clock_latency -scenes slow

  # arrivals midway between early and late, flops apart from macros
  set macros [::clock_arrival::macros]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros ? "macro" : "flop"}]
    dict for {corner time} $corners {
      dict lappend arrivals $kind,$corner [expr {$time * 1e12}]
    }
  }
  dict for {key times} $arrivals {
    puts [format "clock arrival %-11s %4d pins, %.1f to %.1f ps, mean %.1f ps" $key [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  set slews [lmap pin [sta::all_registers -clock_pins] {get_property $pin slew_max}]
  puts [format "clock pin slew at most %.1f ps at the slow corner" [tcl::mathfunc::max {*}$slews]]
}
set internal [lindex [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] -group_path_count 1] 0]
if {$internal ne ""} {
  puts [format "register to register wns %.1f ps" [get_property $internal slack]]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1

# electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow

# paths that the floorplan was made for
if {[file exists $::env(BLOCK_DIR)/paths.tcl]} {
  source $::env(BLOCK_DIR)/paths.tcl
}
