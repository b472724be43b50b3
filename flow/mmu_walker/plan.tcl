# floorplan and scan targets of the walker, held by flow/common/check_plan.tcl
set plan {
  utilisation 54.0
  top_layer M6
  keep_out 1.5
  chain_limit 1000
  macros {fakeram7_64x256 {MY MY}}
  sides {
    north {ptcr_* walk_enable wr_* wi_* ev_cas}
    west {clk rst_n wd_*}
    east {l2_*}
    south {test_mode scan_en scan_in* scan_out*}
  }
}
