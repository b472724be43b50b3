source /opt/signoff/sdc.tcl

# sram clock pins are taken off the clock net before the tree is built and
# hung on the register tree after it; otherwise the tree builder gives the
# macros a tree of their own, clocked well before the flops around them
proc detach_macro_clocks {} {
  set ::detached_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      lappend ::detached_clocks $inst
      $iterm disconnect
    }
  }
  utl::info FLW 911 "Took [llength $::detached_clocks] macro clock pins off the clock net."
}

# each macro clock pin joins the register tree at the given level above the
# flops (1 is a leaf net, 2 a net that drives leaf buffers, and so on), at
# the tap nearest to it; with a buffer cell named, the macro gets a buffer
# of its own beside its pin, which keeps its load off the tree's nets
proc hang_macro_clocks {{level 1} {buffer ""}} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
        set driver [$iterm getInst]
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$driver ne "" && $flops} {
      dict set nets $net $driver
    }
  }

  # taps: {net x y}, each the place of a tree buffer on or driving the net
  set taps [lmap {net driver} $nets {list $net {*}[$driver getLocation]}]
  for {set step 1} {$step < $level} {incr step} {
    set parents {}
    set taps {}
    dict for {net driver} $nets {
      set parent [[$driver findITerm A] getNet]
      lappend taps [list $parent {*}[$driver getLocation]]
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set parents $parent [$iterm getInst]
        }
      }
    }
    set nets $parents
  }

  set count 0
  foreach inst $::detached_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$buffer eq ""} {
      $pin connect $best
    } else {
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "clkbuf_macro_$count"]
      set net [odb::dbNet_create $block "clknet_macro_$count"]
      $net setSigType CLOCK
      [$driver findITerm A] connect $best
      [$driver findITerm Y] connect $net
      $pin connect $net
      set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
      $driver setLocation [expr {round($x + $side * 2.0 * [$block getDbUnitsPerMicron])}] $y
      $driver setPlacementStatus PLACED
      incr count
    }
    utl::info FLW 912 "[$inst getName] clock pin on [$best getName]."
  }
}

# buffers between the clock port and the root of the tree, added one at a
# time next to the port until the registers' mean arrival at the slow corner
# reaches the target; each of them then takes in turn the size of the list
# that brings the mean nearest to it; the partition's insertion delay is part of
# the clock plan, so it is set here rather than left to the tree builder
proc delay_clock_root {target_ps cells} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [[$block findBTerm clk] getFirstPinLocation] found x y
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set chain {}
  while {$mean < $target_ps} {
    set location [list [expr {$x / $dbu + 1.0 * [llength $chain]}] [expr {$y / $dbu - 2.0}]]
    lappend chain [insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets clk] -location $location -buffer_name clk_delay -net_name clk_delay_net]
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival clk slow]
    if {$mean <= $before} {
      utl::error FLW 914 "Clock root buffer [llength $chain] added no delay."
    }
  }

  foreach buffer $chain {
    set best ""
    foreach cell $cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set mean [mean_clock_arrival clk slow]
      if {$best eq "" || abs($mean - $target_ps) < abs($best_mean - $target_ps)} {
        set best $cell
        set best_mean $mean
      }
    }
    replace_cell $buffer $best
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  utl::info FLW 913 [format "Added %d root buffers, mean register arrival %.1f ps at the slow corner." [llength $chain] $mean]
}

# mean arrival at the slow corner over the given register clock pins
# (database names, INSTANCE/PIN), in ps
proc clock_pins_mean {pins} {
  set wanted [dict create {*}[concat {*}[lmap pin $pins {list $pin 1}]]]
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $wanted "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend times [dict get $corners slow]
    }
  }
  return [expr {[sta::time_sta_ui [tcl::mathop::+ {*}$times]] / [llength $times]}]
}

# buffers in front of one load pin of a clock net, added while the mean
# arrival over the given register clock pins is short of the target by more
# than the tolerance, then sized as in delay_clock_root
proc delay_clock_load {load target_ps tolerance_ps cells pins} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [[$block findInst [lindex [split $load /] 0]] getLocation] x y
  estimate_parasitics -placement
  set mean [clock_pins_mean $pins]
  set chain {}
  while {$mean < $target_ps - $tolerance_ps} {
    set net [get_nets -of_objects [get_pins $load]]
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu - 1.0 * ([llength $chain] + 1)}]]
    lappend chain [insert_buffer -buffer_cell [lindex $cells 0] -net $net -load_pins [get_pins $load] -location $location -buffer_name clk_delay -net_name clk_delay_net]
    estimate_parasitics -placement
    set before $mean
    set mean [clock_pins_mean $pins]
    if {$mean <= $before} {
      utl::error FLW 916 "Clock buffer [llength $chain] in front of $load added no delay."
    }
  }
  foreach buffer $chain {
    set best ""
    foreach cell $cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set mean [clock_pins_mean $pins]
      if {$best eq "" || abs($mean - $target_ps) < abs($best_mean - $target_ps)} {
        set best $cell
        set best_mean $mean
      }
    }
    replace_cell $buffer $best
  }
  estimate_parasitics -placement
  set mean [clock_pins_mean $pins]
  utl::info FLW 915 [format "Added %d buffers in front of %s, mean arrival of its %d registers %.1f ps at the slow corner." [llength $chain] $load [llength $pins] $mean]
}
