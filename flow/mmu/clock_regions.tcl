# A clock tree for each region of the top's own registers.
#
# One tree over the whole die (mmu_r18) spread the top's clk registers from 429.9 to 559.4 ps at SS
# in flat timing: its branch points fall over the partitions and are moved into the channels, and
# the control corner's leaves ended about 100 ps after the front end's. Here the registers are split
# by the plan's regions (front end, back end column, control corner, the channels), each region gets
# a root buffer at its registers' centre, fed from the clk port by a trunk of buffers placed in the
# channels, and the tree builder builds one tree for each root alone (-clk_nets). After the tree each
# root gets delay buffers in front of it until its registers' mean arrival reaches the plan's 450 ps,
# so the regions meet in the window instead of one mean for all.

source flow/mmu/plan.tcl

# region of a register at x, y (um, its origin)
proc clock_region_of {plan x y} {
  set col0 [lindex [dict get $plan u_bank2] 0]
  set back [lindex [dict get $plan central_channel] 2]
  set walker_top [lindex [dict get $plan control] 1]
  if {$x < $col0 - 1.0} {
    return front
  }
  if {$x >= $back - 3.0} {
    return [expr {$y >= $walker_top - 3.0 ? "corner" : "column"}]
  }
  return channel
}

# Before the tree: region roots and their trunk. Returns the nets for -clk_nets.
proc clock_regions_build {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  # the clock step's environment no longer names the site, which the plan reads
  if {![info exists ::env(PLACE_SITE)]} {
    set ::env(PLACE_SITE) [[[lindex [$block getRows] 0] getSite] getName]
  }
  set plan [mmu_plan]
  set clk [$block findNet clk]

  # the top's own registers on clk, by region, with their centres
  set ::clock_region_pins {}
  set sums {}
  foreach iterm [$clk getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set region [clock_region_of $plan $x $y]
    dict lappend ::clock_region_pins $region $iterm
    if {![dict exists $sums $region]} {
      dict set sums $region {0.0 0.0}
    }
    lassign [dict get $sums $region] sx sy
    dict set sums $region [list [expr {$sx + $x}] [expr {$sy + $y}]]
  }

  lassign [[$block findBTerm clk] getFirstPinLocation] - port_x port_y
  set port_x [expr {$port_x / $dbu}]
  set port_y [expr {$port_y / $dbu}]
  lassign [dict get $plan central_channel] cc_x0 cc_y0 cc_x1 cc_y1
  set centre_y [expr {($cc_y0 + $cc_y1) / 2.0}]
  set back_x [expr {($cc_x1 + [lindex [dict get $plan control] 0]) / 2.0}]
  set walker_top [lindex [dict get $plan control] 1]

  # trunk: down the vertical channel to the crossing, west and east along the central channel,
  # then up the back end column to the control corner; no buffer stands more than 90 um from the
  # one that drives it
  set trunk [clock_region_buffer clk_trunk_port BUFx12f_ASAP7_75t_L $port_x [expr {$port_y - 6.0}] $clk]
  set crossing [clock_region_buffer clk_trunk_crossing BUFx12f_ASAP7_75t_L $port_x $centre_y $trunk]
  set west [clock_region_buffer clk_trunk_west BUFx12f_ASAP7_75t_L [expr {($port_x + $cc_x0) / 2.0}] $centre_y $crossing]
  set east [clock_region_buffer clk_trunk_east BUFx12f_ASAP7_75t_L [expr {($port_x + $back_x) / 2.0}] $centre_y $crossing]
  set back [clock_region_buffer clk_trunk_back BUFx12f_ASAP7_75t_L $back_x $centre_y $east]
  set feeds [dict create front $west channel $crossing column $back]
  if {[dict exists $sums corner]} {
    dict set feeds corner [clock_region_buffer clk_trunk_corner BUFx12f_ASAP7_75t_L $back_x $walker_top $back]
  }

  set nets {}
  dict for {region pins} $::clock_region_pins {
    lassign [dict get $sums $region] sx sy
    set x [expr {$sx / [llength $pins]}]
    set y [expr {$sy / [llength $pins]}]
    set net [clock_region_buffer clkroot_$region BUFx16f_ASAP7_75t_L $x $y [dict get $feeds $region]]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lappend nets [$net getName]
    utl::info FLW 940 [format "Clock region %s: %d registers, root at %.1f, %.1f um." $region [llength $pins] $x $y]
  }
  return $nets
}

proc clock_region_buffer {name cell x y input} {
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

# register clock pins of a region, as database names (INSTANCE/PIN)
proc clock_region_names {region} {
  return [lmap iterm [dict get $::clock_region_pins $region] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

# arrival spread of a region's registers at the slow corner, in ps: min mean max
proc clock_region_spread {region} {
  set wanted {}
  foreach name [clock_region_names $region] {
    dict set wanted $name 1
  }
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $wanted "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend times [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

# After the tree: each region's root gets delay buffers until its mean arrival reaches the target.
proc clock_regions_balance {target_ps cells} {
  foreach region [dict keys $::clock_region_pins] {
    lassign [clock_region_spread $region] low mean high
    utl::info FLW 941 [format "Clock region %s after the tree: %.1f to %.1f ps, mean %.1f ps." $region $low $high $mean]
    if {$mean < $target_ps - 3.0} {
      delay_clock_load clkroot_$region/A $target_ps 3.0 $cells [clock_region_names $region]
    }
    lassign [clock_region_spread $region] low mean high
    utl::info FLW 942 [format "Clock region %s balanced: %.1f to %.1f ps, mean %.1f ps." $region $low $high $mean]
  }
}
