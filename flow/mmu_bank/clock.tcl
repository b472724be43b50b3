source $::env(FLOW_COMMON)/clock.tcl
source $::env(FLOW_COMMON)/layout.tcl

# the tree runs on M5 and above, so it is estimated with M5's resistance
# instead of the platform's average clock wire
set_wire_rc -clock -layer M5

detach_macro_clocks

# The flops stand in five columns: the west and east strips and the three
# channels between the SRAMs. A tree built over the whole bank joins flops
# on both sides of an SRAM under one branch buffer, whose wire then detours
# around the macro and comes 25 to 35 ps late. Each column therefore gets a
# tap buffer in the free strip north of the SRAMs, on a trunk from the clock
# pin, and a tree of its own below it; flops above an SRAM join the nearer
# column.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rams [lsort -real -index 0 [lmap ram [insts_of_master fakeram_256x128] {
  set box [$ram getBBox]
  list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}]]
set die [$block getDieArea]
set edges [list [expr {[$die xMin] / $dbu}] {*}[concat {*}[lmap ram $rams {lrange $ram 0 1}]] [expr {[$die xMax] / $dbu}]]
set tap_y [expr {([lindex $rams 0 2] + [$die yMax] / $dbu) / 2}]

# the trunk has a driver of its own beside the clock pin
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set trunk_driver [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets clk] -location [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu - 3.0}]] -buffer_name clkbuf_trunk -net_name clknet_trunk]]
set trunk [[$trunk_driver findITerm Y] getNet]

set ::clock_columns {}
set tap_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set column 0} {$column <= [llength $rams]} {incr column} {
  set tap [odb::dbInst_create $block $tap_master clkbuf_column_$column]
  set net [odb::dbNet_create $block clknet_column_$column]
  $net setSigType CLOCK
  [$tap findITerm A] connect $trunk
  [$tap findITerm Y] connect $net
  set left [lindex $edges [expr {2 * $column}]]
  set right [lindex $edges [expr {2 * $column + 1}]]
  $tap setLocation [expr {round(($left + $right) / 2 * $dbu)}] [expr {round($tap_y * $dbu)}]
  $tap setPlacementStatus PLACED
  dict set ::clock_columns $column [dict create tap $tap net $net low [expr {$column ? ([lindex $rams [expr {$column - 1}] 0] + [lindex $rams [expr {$column - 1}] 1]) / 2 : -1e9}] pins {}]
}

# each flop joins the column whose span holds it, split at the SRAM centres
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set chosen 0
  dict for {column facts} $::clock_columns {
    if {$x / $dbu > [dict get $facts low]} {
      set chosen $column
    }
  }
  $iterm disconnect
  $iterm connect [dict get $::clock_columns $chosen net]
  dict with ::clock_columns $chosen {
    lappend pins "[$inst getName]/CLK"
  }
}
dict for {column facts} $::clock_columns {
  utl::info FLW 917 "Clock column $column: [llength [dict get $facts pins]] flops."
}

# the tree builder builds below the taps only, and leaves the trunk as it is
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [lmap {column facts} $::clock_columns {[dict get $facts net] getName}]]]
