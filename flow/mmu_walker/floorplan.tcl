source $::env(FLOW_COMMON)/layout.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set die_width [expr {[[$block getDieArea] dx] / $dbu}]
set die_height [expr {[[$block getDieArea] dy] / $dbu}]

# the two walk cache macros stacked in the south-west corner, mirrored so
# that their pins face east into the cache logic; the east side stays free
# for the engines and the L2 flops, and the west edge above them for pins
set rams [insts_of_master fakeram7_64x256]
if {[llength $rams] != 2} {
  error "expected two fakeram7_64x256, found [llength $rams]"
}
set gap 3.0
set y $core_bottom
foreach ram $rams {
  place_macro -macro_name [$ram getName] -location [list $core_left $y] -orientation MY
  set y [expr {$y + [[$ram getMaster] getHeight] / $dbu + $gap}]
}

# L2 port on the east edge, centred, next to the L2 request and response flops
place_centred_pins [ports_matching {l2_req_* l2_rsp_*}] east [expr {$die_height / 2}] -0.288 M4

# The top places the walker 2.16 um above the die's south edge, so its
# central channel meets the west edge at y 99.1 to 111.0 um. Clock and reset
# enter at its middle, where the top's tree crosses the back end, and the
# walk results leave from the north end of the same edge.
place_edge_pins {clk rst_n} west 105.0 -1.2 M4
place_edge_pins [ports_matching {wd_*}] west [expr {$die_height - 1.0}] -0.288 M4

# configuration, walk requests and invalidations on the north edge, centred,
# toward the registers, the miss queue and the invalidation sequencer in the
# top's control corner
place_centred_pins [ports_matching {ptcr_* walk_enable wr_* wi_* ev_cas}] north [expr {$die_width / 2}] 0.288 M5

# test pins on the south edge, east of the macros
place_edge_pins [ports_matching {test_mode scan_en scan_in* scan_out*}] south 45.0 0.384 M5
