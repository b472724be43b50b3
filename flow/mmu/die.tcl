source flow/mmu/plan.tcl
set plan [mmu_plan]
set ::env(DIE_AREA) [lmap value [dict get $plan die] {format %.3f $value}]
set ::env(CORE_AREA) [lmap value [dict get $plan core] {format %.3f $value}]
utl::info FLW 911 "Die $::env(DIE_AREA), core $::env(CORE_AREA)."

# The control corner above the walker holds the miss queue, the invalidation sequencer and the
# registers. Stop here if its rows cannot take them at 55% utilization, since placement would then
# spread them over the back end and the channels.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set control_cells 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(u_back/u_queue|u_inv|u_regs|u_axi)/} [$inst getName]]} {
    set master [$inst getMaster]
    set control_cells [expr {$control_cells + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
lassign [dict get $plan control] x1 y1 x2 y2
set rows [expr {($x2 - $x1) * ($y2 - $y1 - 2 * [dict get $plan margin])}]
utl::info FLW 912 [format "Control corner %.1f by %.1f um for %.0f um2 of cells." [expr {$x2 - $x1}] [expr {$y2 - $y1}] $control_cells]
if {$control_cells > 0.55 * $rows} {
  set need [expr {$control_cells / 0.55 / ($x2 - $x1) + 2 * [dict get $plan margin]}]
  utl::error FLW 913 [format "The control corner takes %.0f um2 of cells at 55%%, not %.0f: at its width the walker must be %.1f um shorter." \
    [expr {0.55 * $rows}] $control_cells [expr {$need - ($y2 - $y1)}]]
}
