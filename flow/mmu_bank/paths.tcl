# ways to B3: SRAM read, compare and way select
set rams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set read [get_pins -of_objects $rams -filter "direction == output"]
report_checks -path_delay max -scenes slow -through $read -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -through $read -fields {slew capacitance fanout} -digits 1

# B1 to the SRAM inputs
report_checks -path_delay max -scenes slow -to [get_pins -of_objects $rams -filter "direction == input"] -fields {slew capacitance fanout} -digits 1
