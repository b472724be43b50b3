# ECO on the routed top, read against sign-off's extracted parasitics of both corners: clock sinks
# out of line, design repair for the slew misses on nets whose routes run round the partitions,
# then setup and hold repair. Unchanged cells stay where they are, and only the nets of new,
# resized or moved cells and of changed clock nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/mmu/partitions.tcl
source flow/mmu/eco_clock.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc slew_violations {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  return [regexp -all {VIOLATED} $report]
}

# Nets named in the router's violation report. The router's late passes work on one tile at a time
# and can stall on a handful of violations (mmu_r17: 7 from pass 36 to 58), so their nets lose their
# wires and a fresh call routes them again.
proc violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

proc route_changed {report} {
  set block [ord::get_db_block]
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 30
  for {set round 1} {$round <= 2} {incr round} {
    set nets {}
    foreach name [violation_nets $report] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\" ""} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets $name
      }
    }
    if {![llength $nets]} {
      return
    }
    utl::info FLW 955 "Routing round $round: [llength $nets] nets with violations lose their wires."
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 20
  }
}

# placement blockages, width um wide, along the outside of every partition edge
proc eco_edge_blockages {width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set w [expr {round($width * $dbu)}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach strip [list [list [expr {$x0 - $w}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $w}] $y1] \
                        [list $x0 [expr {$y0 - $w}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $w}]]] {
      lappend blockages [odb::dbBlockage_create $block {*}$strip]
    }
  }
  utl::info FLW 956 "[llength $blockages] blockage strips of $width um beside the partitions."
  return $blockages
}

# Cells that a repair leaves over a partition, or in its halo, go gap um beyond its nearest edge.
proc eco_move_off_partitions {gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set halo [expr {round([expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 1.08}] * $dbu)}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $width <= $x0 - $halo || $x >= $x1 + $halo || $y + $height <= $y0 - $halo || $y >= $y1 + $halo} {
        continue
      }
      set options [list \
        [list [expr {$x - $x0}] [expr {$x0 - $gap - $width}] $y] \
        [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $gap - $height}]] \
        [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]]]
      # only places inside the core
      set options [lmap option $options {
        lassign $option - new_x new_y
        if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
          continue
        }
        set option
      }]
      lassign [lindex [lsort -integer -index 0 $options] 0] - new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  utl::info FLW 930 "Moved $moved new or resized cells off the partitions and their halos."
}

set block [ord::get_db_block]
utl::info FLW 950 [format "Before: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses." \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [slew_violations]]

# cells as routed
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# clock sinks first, so that hold repair sees their new arrivals
set clock_nets [eco_clock_slow_sinks 58 50 15 30 BUFx6f_ASAP7_75t_L]
lappend clock_nets {*}[eco_clock_early_leaves clk 25 BUFx24_ASAP7_75t_L]

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
utl::info FLW 954 [format "After repair (new nets unextracted): setup %.1f ps, hold %.1f ps, %d misses." \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [slew_violations]]

# only new and resized cells move, each kept a site from its neighbours
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend moving $name
  }
}
set_placement_padding -instances [get_cells $moving] -left 1 -right 1
# mmu_r19's router stalled on 26 violations, all at the east edges of the bank columns (x 177.8 to
# 178.1 and 350.0 to 352.4 um), where the banks' command and miss pins stand and where the repair
# cells that fell over a bank had been put, 1.5 um from its edge. New cells now keep 3.5 um from
# every partition edge: those over a partition go 4 um beyond its nearest edge, and strips of
# blockage beside each edge hold the legaliser off while it places them.
set keep_out [eco_edge_blockages 3.5]
eco_move_off_partitions 4.0
detailed_placement -max_displacement {100 60}
foreach blockage $keep_out {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets of every new, resized or moved cell lose their wires and are routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
utl::info FLW 951 "$changed cells new, resized or moved."
foreach name [lsort -unique $clock_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Access points are found again for every cell. With those of the first routing kept, the SI pin of
# an unchanged scan flop beside new cells had none left (DRT-1231).
pin_access
global_route -end_incremental
global_connect
# A pin of an untouched cell next to a new one can lose its access point (DRT-1231). The wires of
# every cell within two rows of a changed one are then taken up too, and routing starts again.
if {[catch {route_changed $::env(REPORTS_DIR)/eco_route_drc.rpt} message]} {
  utl::warn FLW 952 "Detailed routing stopped ($message); routing the changed cells' neighbours again."
  set reach [expr {2 * 270}]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach changed_box $boxes {
      if {[$box xMax] + $reach < [$changed_box xMin] || [$box xMin] - $reach > [$changed_box xMax] ||
          [$box yMax] + $reach < [$changed_box yMin] || [$box yMin] - $reach > [$changed_box yMax]} {
        continue
      }
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      break
    }
  }
  utl::info FLW 953 "$neighbours cells near the changed ones lose their wires."
  route_changed $::env(REPORTS_DIR)/eco_route_drc.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
