# picture of a saved stage, with the supply nets hidden; HEATMAP names a
# heat map to lay over it, such as "Estimated Congestion (RUDY)"
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(HEATMAP)] && $::env(HEATMAP) ne ""} {
  lappend options -display_option [list "Heat Maps/$::env(HEATMAP)" true]
}
set height [expr {[[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 800.0}] {*}$options $::env(IMAGE)
