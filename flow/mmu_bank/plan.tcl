# floorplan and scan targets of the bank, held by flow/common/check_plan.tcl
set plan {
  utilisation 54.0
  top_layer M6
  keep_out 1.5
  chain_limit 1000
  macros {fakeram_256x128 {MY R0 MY R0}}
  sides {
    north {clk rst_n}
    west {req_* rsp_* slot_req test_mode scan_en scan_in* scan_out*}
    east {cmd_* miss_*}
  }
}
