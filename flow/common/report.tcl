# timing and size of one saved stage in functional mode:
# make bank-report STAGE=3_place
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# after the tree the port budgets count from the registers' mean arrival,
# which needs the wires estimated before the constraints are read
set ::env(SDC_MODE) func
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
}
source $::env(BLOCK_SDC)
estimate_parasitics -placement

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
