# next-level step: response and context flops to the request flop
set step_from [get_cells {rsp_valid_q* rsp_id_q* rsp_data_q* rsp_err_q* ctx_*}]
set step_to [get_cells {l2_req_valid* l2_req_op* l2_req_id* l2_req_addr*}]
report_checks -path_delay max -scenes slow -from $step_from -to $step_to -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -from $step_from -to $step_to -fields {slew capacitance fanout} -digits 1

# response id to the context flops, selected at the capture edge
report_checks -path_delay max -scenes slow -from [get_ports l2_rsp_id*] -to [get_cells ctx_*] -fields {slew capacitance fanout} -digits 1

# walk cache read
set rams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
report_checks -path_delay max -scenes slow -through [get_pins -of_objects $rams -filter "direction == output"] -fields {slew capacitance fanout} -digits 1
