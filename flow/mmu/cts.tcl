# Clock plan: the partitions' clock pins at most 170 ps after the clk port at SS, and every register
# of the top, on clk and axi_clk, at 450 ps, where the partitions' registers arrive after their own
# 280 ps trees.
set delay_cells {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
unset_clock_latency [all_clocks]
unset_clock_latency [get_pins {u_bank*/clk u_walker/clk}]
set_propagated_clock [all_clocks]

# registers of clk: each region's root is delayed until its registers' mean arrival is 428 ps on
# placement parasitics, 22 ps ahead of the plan's 450 ps: the routed top's registers came 44 ps
# (clk) and 18 ps (axi_clk) after this estimate on mmu_r31 with sign-off's parasitics, and the
# trial mmu_c1 took this target with the branch below
clock_regions_balance 428 $delay_cells

# registers of axi_clk, delayed at their root in the same way
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [[$block findBTerm axi_clk] getFirstPinLocation] - port_x port_y
estimate_parasitics -placement
set mean [mean_clock_arrival axi_clk slow]
set count 0
while {$mean < 428} {
  insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets axi_clk] \
    -location [list [expr {$port_x / $dbu + 1.0 * $count}] [expr {$port_y / $dbu - 3.0}]] \
    -buffer_name axi_clk_delay_$count -net_name axi_clk_delay_net
  incr count
  estimate_parasitics -placement
  set mean [mean_clock_arrival axi_clk slow]
}
utl::info FLW 920 [format "Added %d axi_clk root buffers, mean register arrival %.1f ps at the slow corner." $count $mean]

# Partitions: a branch of their own from the clk port, ahead of the root delay. It runs down the
# vertical channel to the crossing of the channels, then along the central channel to a buffer
# between each pair of facing bank clock pins, and to a buffer halfway to the walker's pin. Its
# buffers are SLVT (trial mmu_c1), and its nets, which drive no register, are routed on M6 and M7
# (flow/mmu/grt.tcl, trial mmu_c2): on mmu_r31 the LVT branch on M4 and M5 gave the partitions' pins
# 187.2 to 194.5 ps at SS against the plan's 170 ps, on mmu_c2 156.1 to 165.9 ps.
proc clock_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}
proc pin_xy {inst} {
  lassign [[[[ord::get_db_block] findInst $inst] findITerm clk] getAvgXY] - x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  dict set pins $inst [pin_xy $inst]
}
set west_x [expr {([lindex [dict get $pins u_bank0] 0] + [lindex [dict get $pins u_bank2] 0]) / 2.0}]
set east_x [expr {([lindex [dict get $pins u_bank1] 0] + [lindex [dict get $pins u_bank3] 0]) / 2.0}]
set centre_y [expr {([lindex [dict get $pins u_bank0] 1] + [lindex [dict get $pins u_bank2] 1]) / 2.0}]
lassign [[$block findBTerm clk] getFirstPinLocation] - port_x port_y
set port_x [expr {$port_x / $dbu}]
set port_y [expr {$port_y / $dbu}]
lassign [dict get $pins u_walker] walker_x walker_y

set trunk [clock_buffer clkbuf_partitions BUFx12f_ASAP7_75t_SL $port_x [expr {$port_y - 4.0}] [$block findNet clk]]
set centre [clock_buffer clkbuf_partitions_centre BUFx16f_ASAP7_75t_SL $port_x $centre_y $trunk]
set west [clock_buffer clkbuf_partitions_west BUFx8_ASAP7_75t_SL $west_x $centre_y $centre]
set east [clock_buffer clkbuf_partitions_east BUFx8_ASAP7_75t_SL $east_x $centre_y $centre]
set walker [clock_buffer clkbuf_partitions_walker BUFx12f_ASAP7_75t_SL [expr {($port_x + $walker_x) / 2.0}] $centre_y $centre]
foreach inst {u_bank0 u_bank2} {
  [[$block findInst $inst] findITerm clk] connect $west
}
foreach inst {u_bank1 u_bank3} {
  [[$block findInst $inst] findITerm clk] connect $east
}
[[$block findInst u_walker] findITerm clk] connect $walker
proc pin_arrival {inst} {
  # the path iterator reads arrivals as last timed, so the design is timed first
  sta::worst_slack_cmd max
  set arrival 0.0
  set paths [[lindex [[get_pins $inst/clk] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {max($arrival, [sta::time_sta_ui [[$paths next] arrival]])}]
  }
  $paths finish
  return $arrival
}
estimate_parasitics -placement
set latest 0.0
foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  set latest [expr {max($latest, [pin_arrival $inst])}]
}

# The five clock pins must arrive together, so each early one gets delay buffers beside it, just
# outside the partition, until it is within 4 ps of the latest.
foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  set box [[$block findInst $inst] getBBox]
  lassign [dict get $pins $inst] x y
  set distances [list [expr {$y - [$box yMin] / $dbu}] [expr {[$box yMax] / $dbu - $y}] [expr {$x - [$box xMin] / $dbu}] [expr {[$box xMax] / $dbu - $x}]]
  set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  set count 0
  while {[pin_arrival $inst] < $latest - 4.0} {
    incr count
    set step [expr {1.5 * $count}]
    set location [lindex [list [list $x [expr {$y - $step}]] [list $x [expr {$y + $step}]] [list [expr {$x - $step}] $y] [list [expr {$x + $step}] $y]] $side]
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets -of_objects [get_pins $inst/clk]] \
      -load_pins [get_pins $inst/clk] -location $location -buffer_name ${inst}_clk_delay -net_name ${inst}_clk_delay_net]
    set best ""
    foreach cell $delay_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set error [expr {abs([pin_arrival $inst] - $latest)}]
      if {$best eq "" || $error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    replace_cell $buffer $best
    estimate_parasitics -placement
    if {$count > 8} {
      utl::error FLW 922 "$inst clock pin stays short of $latest ps."
    }
  }
}
foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  utl::info FLW 921 [format "%s clock pin at %.1f ps at the slow corner." $inst [pin_arrival $inst]]
}

# Port budgets count from the mean register arrival, which exists only once the tree is built, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(MMU_SDC)
estimate_parasitics -placement
# Every scan input of the top's own flops needs a hold buffer or two, more than the stock limit of
# 20% of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
