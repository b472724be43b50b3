# gate on a placed database in one mode (SDC_MODE): every constraint matches
# something, every endpoint is constrained, the macros are placed legally and
# every supply pin is on a connected grid
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set failures {}

# constraints
tee -quiet -variable sdc_log [list source $::env(BLOCK_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}
set constrained [tee -quiet -variable setup_log {check_setup -verbose}]
if {!$constrained} {
  lappend failures "check_setup, $::env(SDC_MODE) mode:\n$setup_log"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set that [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $open_pins]} {
  lappend failures "[llength $open_pins] supply pins are on no supply net, such as [lrange $open_pins 0 3]"
}
# before detailed placement the cells are off their rows, so only the grid
# and the fixed instances are traced
set grid_options [expr {[string compare $::env(STAGE) 3_5] < 0 ? "-floorplanning" : ""}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options} connected] || !$connected} {
      lappend failures "supply net [$net getName] is not one connected grid"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS $::env(DESIGN_NAME) $::env(STAGE) in $::env(SDC_MODE) mode: constraints match, endpoints constrained, macros legal, supplies connected"
