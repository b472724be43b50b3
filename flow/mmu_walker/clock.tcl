source $::env(FLOW_COMMON)/clock.tcl
source $::env(FLOW_COMMON)/layout.tcl

# the tree runs on M5 and above, so it is estimated with M5's resistance
# instead of the platform's average clock wire
set_wire_rc -clock -layer M5

detach_macro_clocks

# The flops stand in two regions: the strip east of the walk cache macros,
# and the block above them that holds the clock pin. A tree over the whole
# walker would hang flops of both regions on branches whose wires cross the
# macros. Each region therefore gets a tap buffer at the centre of its flops,
# on a trunk from the clock pin, and a tree of its own below it.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macro_east 0
set macro_north 0
foreach ram [insts_of_master fakeram7_64x256] {
  set box [$ram getBBox]
  set macro_east [expr {max($macro_east, [$box xMax])}]
  set macro_north [expr {max($macro_north, [$box yMax])}]
}

# the trunk has a driver of its own beside the clock pin
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set trunk_driver [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets clk] -location [list [expr {$pin_x / $dbu + 3.0}] [expr {$pin_y / $dbu}]] -buffer_name clkbuf_trunk -net_name clknet_trunk]]
set trunk [[$trunk_driver findITerm Y] getNet]

# a flop west of the macros' east edge lies above them
set members {east {} north {}}
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend members [expr {$x < $macro_east ? "north" : "east"}] $iterm
}

set ::clock_regions {}
set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
dict for {region iterms} $members {
  set tap [odb::dbInst_create $block $tap_master clkbuf_region_$region]
  set net [odb::dbNet_create $block clknet_region_$region]
  $net setSigType CLOCK
  [$tap findITerm A] connect $trunk
  [$tap findITerm Y] connect $net
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $net
    lappend pins "[[$iterm getInst] getName]/CLK"
  }
  $tap setLocation [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
  $tap setPlacementStatus PLACED
  dict set ::clock_regions $region [dict create tap $tap net $net pins $pins]
  utl::info FLW 917 [format "Clock region %s: %d flops, tap at (%.1f, %.1f)." $region [llength $pins] [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
}

# the tree builder builds below the taps only, and leaves the trunk as it is
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [lmap {region facts} $::clock_regions {[dict get $facts net] getName}]]]
