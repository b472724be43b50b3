# A net that insert_buffer named after a buffer of the same name cannot be
# written to Verilog, where a wire and an instance share one name space. Such
# nets get the suffix _net on the final database, which changes no shape.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 941 "$renamed nets renamed."
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
