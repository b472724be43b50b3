source $::env(FLOW_COMMON)/layout.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set die_width [expr {[[$block getDieArea] dx] / $dbu}]
set die_height [expr {[[$block getDieArea] dy] / $dbu}]

# ways 0 to 3 in a row as two facing pairs (MY, R0), each pair's pins toward
# its own channel, where the pair's compare logic sits; the valid and LRU
# flops, which are most of the logic, sit between the pairs; the macros are
# flush with the south edge, so the north strip is free for the set address
# and control next to the SRAM address pins
set rams [insts_of_master fakeram_256x128]
if {[llength $rams] != 4} {
  error "expected four fakeram_256x128, found [llength $rams]"
}
set west_strip 10.0
set pair_channel 13.0
set middle 40.0
set x [expr {$core_left + $west_strip}]
foreach ram $rams orientation {MY R0 MY R0} gap [list $pair_channel $middle $pair_channel 0] {
  place_macro -macro_name [$ram getName] -location [list $x $core_bottom] -orientation $orientation
  set x [expr {$x + [[$ram getMaster] getWidth] / $dbu + $gap}]
}

# clock and reset at the middle of the north edge, which faces the top's
# central channel in both rows
place_centred_pins {clk rst_n} north [expr {$die_width / 2}] 1.2 M5

# lookup and response on the west edge, from the north end down
set y [expr {$die_height - 2.0}]
set y [place_edge_pins [ports_matching {req_valid req_port req_data*}] west $y -0.288 M4]
place_edge_pins [ports_matching {rsp_valid rsp_port rsp_walk rsp_data* slot_req}] west [expr {$y - 1.0}] -0.288 M4

# command bus and miss on the east edge, from the north end down
set y [expr {$die_height - 2.0}]
set y [place_edge_pins [ports_matching {cmd_valid cmd_op* cmd_port cmd_set* cmd_aux* cmd_data* cmd_credit}] east $y -0.288 M4]
place_edge_pins [ports_matching {miss_valid miss_port miss_cause* miss_data*}] east [expr {$y - 1.0}] -0.288 M4

# test pins at the south end of the west edge
place_edge_pins [ports_matching {test_mode scan_en scan_in* scan_out*}] west 2.0 0.288 M4
