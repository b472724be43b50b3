# Load splits for nets whose extracted slew is over, or within a margin of, the limit at the slow
# corner. The ECO's design repair judges each net by its own estimate, and on mmu_r27's and mmu_r28's
# parasitics it left such nets as they were: on mmu_r29, u_back/u_queue/net6798 (a BUFx10 driving
# 39 OA211 inputs spread over 44 by 30 um, 40 fF of wire, 0.336 ns at its farthest load) and
# bank_rsp_data[98] (u_bank1's output driving one buffer in the front end 97 um away, 35 fF of
# wire, 0.330 ns). These procedures read the slews that sign-off's parasitics give.

# Nets with a load pin over limit_ps at the slow corner, as {net pin slew} for the worst pin of each
# net, for standard cells' input pins. The design-wide limit is set to limit_ps for the report and
# then to the library's 320 ps, which stays: it holds the partitions' input pins to 320 ps too,
# the largest input slew in their timing views' tables (their views give the pins no limit of
# their own, and on mmu_r29 the top drove up to 598 ps into u_bank2/cmd_data[61]), so the design
# repair that follows buffers those nets as well (mmu_r30: 95 nets, 130 buffers).
proc eco_slow_nets {limit_ps} {
  set_max_transition $limit_ps [current_design]
  with_output_to_variable report {
    report_check_types -max_slew -violators -corner slow
  }
  set_max_transition 320 [current_design]
  set worst {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      continue
    }
    set pins [get_pins -quiet $pin]
    if {![llength $pins] || [get_property $pins direction] ne "input"} {
      continue
    }
    # A partition's input pins keep the limits of its timing view, not the design-wide one set here.
    if {[[[[sta::sta_to_db_pin $pins] getInst] getMaster] isBlock]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pins]]
    if {![dict exists $worst $net] || [lindex [dict get $worst $net] 1] < $slew} {
      dict set worst $net [list $pin $slew]
    }
  }
  set nets {}
  dict for {net item} $worst {
    lappend nets [list $net {*}$item]
  }
  return $nets
}

# Splits each listed net: with four loads or more, the farther half (by distance from the driver)
# goes behind a buffer at its centre; with fewer, every load goes behind a buffer halfway between
# the driver and the loads' centre. Clock nets and nets without a single driving cell pin or
# partition pin are left. Returns the new buffers' names.
#
# A net with a dont_touch is an edge net, whose run along the die's edge has no row for a buffer
# on its way. Its loads more than edge_um from the driver go behind a buffer placed at the driver,
# which then drives the run, and both nets keep the dont_touch. On make signoff's top at c857d50
# two scan links ran about 170 um along the top edge from a flop's QN (u_back/u_queue/_01819_ and
# u_core_reset/_1_, 0.422 and 0.374 ns at SS after the first round) and no round could reach them.
proc eco_split_nets {items buffer {edge_um 20}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set added {}
  set index 0
  foreach item $items {
    lassign $item name pin slew
    set net [get_nets -of_objects [get_pins $pin]]
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} {
      utl::info FLW 985 "Split: $name left ([expr {$dbnet eq "NULL" ? "no net" : "clock or supply"}])."
      continue
    }
    set edge [$dbnet isDoNotTouch]
    set drivers {}
    set loads {}
    foreach sta_pin [get_pins -of_objects $net] {
      lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] - x y
      if {[get_property $sta_pin direction] eq "output"} {
        lappend drivers [list $x $y]
      } else {
        lappend loads [list 0 [get_full_name $sta_pin] $x $y]
      }
    }
    if {[llength [$dbnet getBTerms]] || [llength $drivers] != 1 || ![llength $loads]} {
      utl::info FLW 986 "Split: $name left ([llength $drivers] drivers, [llength $loads] loads, [llength [$dbnet getBTerms]] ports)."
      continue
    }
    lassign [lindex $drivers 0] driver_x driver_y
    set loads [lsort -real -index 0 [lmap load $loads {
      lassign $load - pin_name x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin_name $x $y
    }]]
    if {$edge} {
      set reach [expr {$edge_um * $dbu}]
      set moved [lmap load $loads {expr {[lindex $load 0] > $reach ? $load : [continue]}}]
      if {![llength $moved]} {
        utl::info FLW 990 "Split: edge net $name left (no load beyond $edge_um um)."
        continue
      }
      set centre_x $driver_x
      set centre_y $driver_y
    } elseif {[llength $loads] >= 4} {
      set moved [lrange $loads [expr {[llength $loads] / 2}] end]
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved])}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 3}]] / double([llength $moved])}]
    } else {
      set moved $loads
      set x [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved])}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 3}]] / double([llength $moved])}]
      set centre_x [expr {($x + $driver_x) / 2.0}]
      set centre_y [expr {($y + $driver_y) / 2.0}]
    }
    set load_pins [get_pins [lmap load $moved {lindex $load 1}]]
    incr index
    set before [llength [$block getInsts]]
    if {$edge} {
      unset_dont_touch $net
    }
    insert_buffer -buffer_cell $buffer -net $net -load_pins $load_pins \
      -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
    utl::info FLW 987 [format "Split: %s (%.1f ps at %s) moves %d of %d loads behind a buffer at (%.1f, %.1f) um." \
      $name $slew $pin [llength $moved] [llength $loads] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    if {[llength [$block getInsts]] == $before} {
      utl::error FLW 988 "Split: no buffer was added on $name."
    }
    if {$edge} {
      set_dont_touch $net
      set_dont_touch [get_nets -of_objects [lindex $load_pins 0]]
    }
    lappend added eco_split_$index
  }
  return $added
}
