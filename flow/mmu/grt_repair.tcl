# Repair after global routing, in place of the flow's own. Long-wire buffers can fall over a
# partition, where no row lies within the legaliser's reach, so each is first moved to the nearest
# edge of the partition, just outside it.
proc move_off_partitions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(1.5 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set options [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - $height}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $options] 0] - new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  utl::info FLW 930 "Moved $moved repair cells off the partitions."
}

# Design repair runs on placement parasitics. On global-route parasitics the resizer legalises its
# own buffers at the stock reach, and long-wire buffers that fall over a partition then stop the
# step (DPL-0036).
set reach {100 60}
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -verbose
move_off_partitions
detailed_placement -max_displacement $reach
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# A second pass on global-route parasitics catches the nets that the routes made longer than their
# Steiner trees. A legalisation failure inside it is mended here.
global_route -start_incremental
estimate_parasitics -global_routing
if {[catch {repair_design -max_wire_length 2000 -slew_margin 10 -cap_margin 10 -verbose} message]} {
  utl::warn FLW 932 "Design repair stopped: $message"
}
move_off_partitions
detailed_placement -max_displacement $reach
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design2.rpt

# timing repair on global-route parasitics; a legalisation failure inside it is mended here
global_route -start_incremental
estimate_parasitics -global_routing
if {[catch {repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose} message]} {
  utl::warn FLW 931 "Timing repair stopped: $message"
}
move_off_partitions
detailed_placement -max_displacement $reach
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
