# ECO on the routed top, read against sign-off's extracted parasitics of both corners: clock sinks
# out of line, design repair for the slew misses on nets whose routes run round the partitions,
# then setup and hold repair. Unchanged cells stay where they are, and only the nets of new,
# resized or moved cells and of changed clock nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/mmu/partitions.tcl
source flow/mmu/eco_clock.tcl
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
# The flow's steps leave out the weak cells of DONT_USE_CELLS, and so does the ECO: without this,
# its design repair chose HB1xp67 for long-wire buffers (mmu_r27's first attempt: 16 of them, one
# driving 50.9 fF).
set_dont_use $::env(DONT_USE_CELLS)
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

proc route_changed_again {report} {
  set block [ord::get_db_block]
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
# Unchanged cells are held while new ones are placed. Only the cells locked here are let go again:
# mmu_r23 let go of every locked cell, tap cells and partitions too, and the flow's legaliser after
# global routing then moved the tap of the first row (PHY_EDGE_ROW_0_1_Left_1906) off its row, so
# 18 cells stood on a well with no tap. Tap and end cells and the partitions stay locked.
set locked_here {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock] || [string match *WELLTAP $type] || [string match ENDCAP* $type]} {
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_here [$inst getName]
  }
}

# clock sinks first, so that hold repair sees their new arrivals. On mmu_r20's sign-off parasitics
# the partitions' first SRAM clock pins come 35.5 ps (SS) and 19 ps (FF) after the top's clock
# source latency is taken off, so no top register may come later than about 508 ps at SS in these
# terms for the flat skew limit of 100 ps, and on mmu_r23 (whose banks' SRAMs came 14.6 ps
# earlier) about 494 ps. A region whose latest register is later than 498 ps loses delay buffers
# in front of its root (the control corner on mmu_r20, at 515.1 ps); registers later than 530 ps
# are left out of that judgement (mmu_r23, without that bound, took 50.8 ps off the back end
# column for the nine u_inv registers east of the walker). With the arrivals after the trim,
# registers still later than 500 ps get a leaf of their own, aimed at the port registers' mean of
# 476 ps on mmu_r23: the u_inv registers, whose wire runs round the walker, and the bank reset
# registers far from their leaf in the channel. The allowance of 0.6 ps a um of wire and 30 ps for
# the new buffer comes from mmu_r23's leaf for the u_inv registers: 99.6 ps from its feed's output
# over 97 um, against 54 ps estimated at 0.35 ps a um and 20 ps.
set clock_nets {}
set arrivals [eco_clock_arrivals]
foreach region {front channel column corner} {
  lappend clock_nets {*}[eco_clock_trim_root $region 498 530 $arrivals 45]
}
set arrivals [eco_clock_arrivals]
# Registers whose clock slew is over 58 ps at SS get such a leaf too: on mmu_r23 the bank reset
# registers, each given a buffer of its own on its long leaf net, came out at 535.7 ps.
lappend clock_nets {*}[eco_clock_late_sinks 500 476 130 0.6 30 BUFx6f_ASAP7_75t_L $arrivals [eco_clock_slow_names 58]]
lappend clock_nets {*}[eco_clock_slow_sinks 58 50 15 30 BUFx6f_ASAP7_75t_L]
lappend clock_nets {*}[eco_clock_early_leaves clk 25 BUFx24_ASAP7_75t_L]

# Nets along the die's top and bottom edges have no row along their way, so a repeater the repair
# puts there is moved to one end (mmu_r26: wire14901 beside its driver) or to another channel
# (mmu_r27's first attempt: u_regs/wire14960 placed 100 um down, in the horizontal channel). They
# are left to the routing's wider spacing (flow/mmu/grt.tcl).
set edge_nets [mmu_edge_nets 120 6]
foreach net $edge_nets {
  set_dont_touch [get_nets [$net getName]]
}
utl::info FLW 941 "[llength $edge_nets] nets along the die's top and bottom edges kept out of design repair."
# Nets whose extracted slew at the slow corner is within 40 ps of the limit of 320 ps have loads
# moved behind a buffer (flow/mmu/eco_split.tcl): on mmu_r29's parasitics, 9 nets, among them the
# net of eleven of its twelve slew misses. The margin covers the change that a full reroute makes
# to nets the ECO leaves as they were (mmu_r28 to mmu_r29: a few ps).
source flow/mmu/eco_split.tcl
set split_buffers [eco_split_nets [eco_slow_nets 280] BUFx12f_ASAP7_75t_L]
utl::info FLW 989 "[llength $split_buffers] nets split behind a buffer."
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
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
foreach name $locked_here {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
utl::info FLW 951 "$changed cells new, resized or moved; [llength [lsort -unique $clock_nets]] clock nets changed."

# With ECO_REROUTE = 1 the changed placement goes back to the flow as its tree step's database,
# without wires, and the flow's own global route (with its layer adjustments and repair) and
# detailed route follow (make top-eco-reroute).
eco_clock_remove_dangling
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  write_db $::env(RESULTS_DIR)/4_cts.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
  utl::info FLW 959 "ECO placement written as 4_cts.odb for the flow's routing steps."
  exit
}

# Routing only the changed nets (mmu_r15, mmu_r17, mmu_r19, mmu_r21) started from about 26,650
# violations once every cell's access points were found again, and stalled at 16 to 97 in its late
# passes, while the flow's own detailed route of mmu_r20 went from 18,819 to 0 in seven passes. So
# every signal and clock wire is taken up, the guides of the incremental global route are kept, and
# the router runs as in the flow's route step.
pin_access
global_route -end_incremental
global_connect
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 957 "$destroyed nets lose their wires; the router starts from the guides."
set route_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $route_report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
# nets that still break a rule lose their wires and are routed again, twice at most
route_changed_again $route_report
if {![design_is_routed]} {
  utl::error FLW 958 "The ECO's detailed route left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
