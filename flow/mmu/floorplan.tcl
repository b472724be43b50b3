source flow/common/layout.tcl
source flow/mmu/plan.tcl
set plan [mmu_plan]
set block [ord::get_db_block]
proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# partitions
foreach inst {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  lassign [dict get $plan $inst] x y orientation
  place_macro -macro_name $inst -location [list $x $y] -orientation $orientation
}

# Keep the top's cells out of the channels between partitions. The blockages are soft, so that
# repair can still put buffers on the long nets that cross the channels.
foreach name {central_channel vertical_channel} {
  lassign [dict get $plan $name] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
  $blockage setSoft
}

# pins
lassign [dict get $plan die] - - die_w die_h
lassign [dict get $plan u_walker] walker_x walker_y
lassign [dict get $plan mmu_walker] - walker_h
lassign [dict get $plan vertical_channel] channel_x1 - channel_x2 -
set walker_top [expr {$walker_y + $walker_h}]

# lookup ports face the load-store unit on the west edge
set_io_pin_constraint -pin_names [ports_matching lk*] -region left:*

# L2 beside the walker's own L2 pins, invalidation beside the control corner
set_io_pin_constraint -pin_names [ports_matching l2_*] -region right:[format %.2f-%.2f $walker_y $walker_top]
set_io_pin_constraint -pin_names [ports_matching inv_*] -region right:[format %.2f-%.2f $walker_top $die_h]

# registers and their reset above the control corner, which holds the AXI4-Lite slave
set_io_pin_constraint -pin_names [ports_matching {s_axi_* axi_rst_n}] -region top:[format %.2f-%.2f $walker_x $die_w]

# test ports on the south edge
set_io_pin_constraint -pin_names [ports_matching {test_mode scan_en scan_in* scan_out*}] -region bottom:*

# clocks and the core reset enter above the vertical channel, where the top's clock tree starts
place_centred_pins {rst_n clk axi_clk} north [expr {($channel_x1 + $channel_x2) / 2.0}] 0.48 M5

# scan flops in place of the top's own flops; the chains are stitched after global placement
source flow/common/scan_swap.tcl
