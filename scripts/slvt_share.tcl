set limit 32.0
set failures {}
set total_cells 0
set total_slvt 0

if {![info exists ::env(LEVELS)] || [llength $::env(LEVELS)] == 0 || [llength $::env(LEVELS)] % 3} {
  puts "FAIL slvt: LEVELS must hold a name, a database and a copy count for each level"
  exit 1
}

foreach {name path copies} $::env(LEVELS) {
  if {![file exists $path]} {
    lappend failures "$name: $path does not exist"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set slvt 0

  # logic cells only: taps, fillers, decaps and macros carry no logic
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db

  if {$cells == 0} {
    lappend failures "$name: $path holds no standard cell"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-12s %7d cells %6d SLVT %5.1f%%  x%d  %s" $name $cells $slvt $share $copies $path]
  if {$share > $limit} {
    lappend failures [format "%s: %.1f%% SLVT" $name $share]
  }
  incr total_cells [expr {$cells * $copies}]
  incr total_slvt [expr {$slvt * $copies}]
}

if {$total_cells > 0} {
  set share [expr {100.0 * $total_slvt / $total_cells}]
  puts [format "%-12s %7d cells %6d SLVT %5.1f%%" all $total_cells $total_slvt $share]
  if {$share > $limit} {
    lappend failures [format "all levels: %.1f%% SLVT" $share]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FAIL slvt: [llength $failures] faults"
  exit 1
}
puts [format "PASS slvt: %.1f%% SLVT over all levels, every level at most %.0f%%" $share $limit]
