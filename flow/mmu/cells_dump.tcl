# Cell list of a saved database for scripts/cells_picture.py: one line a cell with its unit (the
# first level of its name, or "top", "clock" for the clock tree), its box in um and whether it is a
# partition. MMU_PICTURE_ODB names the database, MMU_CELLS_CSV the output.
read_db $::env(MMU_PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(MMU_CELLS_CSV) w]
set die [$block getDieArea]
puts $out "die,[expr {[$die xMax] / $dbu}],[expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set unit partition
  } elseif {[regexp {^(clkbuf|clk_|clkroot|clk_trunk|axi_clk_delay|u_bank\d_clk_delay|u_walker_clk_delay)} $name]} {
    set unit clock
  } elseif {[regexp {^(u_[a-z_0-9]+)/} $name -> top]} {
    set unit $top
  } else {
    set unit top
  }
  puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $unit $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
