set channel_limit 12.0
set utilization_range {50.0 58.0}
set position_tolerance 1.0
set top_layer M7
set sides {
  west {lk*}
  east {l2_* inv_*}
  north {s_axi_* clk axi_clk rst_n axi_rst_n}
  south {test_mode scan_en scan_in* scan_out*}
}
set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  foreach failure $::failures {
    puts "FAIL $failure"
  }
  if {[llength $::failures]} {
    puts "FAIL floorplan: [llength $::failures] faults"
    exit 1
  }
  puts "PASS floorplan: partitions, channels, top pins and partition utilization keep to the plan"
  exit 0
}

foreach file [concat $::env(TOP_ODB) [lmap {name path} $::env(PARTITIONS) {set path}]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {[llength $failures]} {
  finish
}

# partition utilization: cells, taps and macros over the core, as the flow counts it
foreach {name path} $::env(PARTITIONS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  puts [format "%s utilization %.1f%% (%s)" $name $utilization $path]
  lassign $utilization_range low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "%s utilization %.1f%% is outside %.0f to %.0f%%" $name $utilization $low $high]
  }
  odb::dbDatabase_destroy $db
}

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {![info exists ::env(PLACE_SITE)]} {
  set ::env(PLACE_SITE) asap7sc7p5t
}
source [file join [file dirname [info script]] .. flow mmu plan.tcl]
set plan [mmu_plan]

# partitions at their planned corner and orientation
set boxes {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no partition $name"
    continue
  }
  lassign [dict get $plan $name] x y orientation
  set box [$inst getBBox]
  set found_x [expr {[$box xMin] / $dbu}]
  set found_y [expr {[$box yMin] / $dbu}]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
  }
  if {abs($found_x - $x) > $position_tolerance || abs($found_y - $y) > $position_tolerance} {
    fail [format "%s is at (%.3f, %.3f), not near (%.3f, %.3f)" $name $found_x $found_y $x $y]
  }
  dict set boxes $name [list $found_x $found_y [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# channels: the gap between two partitions that face each other with nothing between them
proc between {a b axis} {
  lassign [dict get $::boxes $a] ax1 ay1 ax2 ay2
  lassign [dict get $::boxes $b] bx1 by1 bx2 by2
  if {$axis eq "x"} {
    return [list [expr {$bx1 - $ax2}] [expr {max($ay1, $by1)}] [expr {min($ay2, $by2)}] $ax2 $bx1]
  }
  return [list [expr {$by1 - $ay2}] [expr {max($ax1, $bx1)}] [expr {min($ax2, $bx2)}] $ay2 $by1]
}
set channels 0
foreach a [dict keys $boxes] {
  foreach b [dict keys $boxes] {
    foreach axis {x y} {
      lassign [between $a $b $axis] gap from to near far
      if {$a eq $b || $gap < 0 || $to <= $from} {
        continue
      }
      set blocked 0
      foreach c [dict keys $boxes] {
        lassign [dict get $boxes $c] cx1 cy1 cx2 cy2
        if {$axis eq "x"} {
          set inside [expr {$cx1 >= $near && $cx2 <= $far && $cy1 < $to && $cy2 > $from}]
        } else {
          set inside [expr {$cy1 >= $near && $cy2 <= $far && $cx1 < $to && $cx2 > $from}]
        }
        set blocked [expr {$blocked || ($c ni [list $a $b] && $inside)}]
      }
      if {$blocked} {
        continue
      }
      incr channels
      puts [format "channel %s to %s: %.3f um" $a $b $gap]
      if {$gap > $channel_limit + 1e-6} {
        fail [format "channel between %s and %s is %.3f um, over %.0f um" $a $b $gap $channel_limit]
      }
    }
  }
}
foreach a [dict keys $boxes] {
  foreach b [dict keys $boxes] {
    lassign [dict get $boxes $a] ax1 ay1 ax2 ay2
    lassign [dict get $boxes $b] bx1 by1 bx2 by2
    if {$a < $b && $ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      fail "$a overlaps $b"
    }
  }
}

# top pins on their planned edges, at most on the top routing layer
set die [$block getDieArea]
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      switch $edge {
        west {set on [expr {[$box xMin] == [$die xMin]}]}
        east {set on [expr {[$box xMax] == [$die xMax]}]}
        south {set on [expr {[$box yMin] == [$die yMin]}]}
        north {set on [expr {[$box yMax] == [$die yMax]}]}
      }
      if {!$on} {
        fail "port $name is not on the $edge edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port $name is on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
  dict incr counts $edge
}
puts "$channels channels; top pins: [join [lmap {side count} $counts {format "%s %d" $side $count}] {, }]"
finish
