# Clock sinks of the routed top that sign-off's clock check finds out of line, mended before the
# data repair so that hold repair sees the new arrivals. Every net that changes is returned, so
# that its wires are taken up and routed again.

proc eco_clock_register_pins {} {
  return [get_pins -hierarchical */CLK]
}

proc eco_clock_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc eco_clock_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# leaf buffers of the tree, each with its location, sink count and mean sink arrival
proc eco_clock_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set arrivals [lmap pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      get_property $pin arrival_max_rise
    }]
    lassign [$inst getLocation] x y
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend leaves [list [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [llength $arrivals] $mean]
  }
  return $leaves
}

# A register clock pin far along its net gets a slow edge (the limit is 60 ps at TT). A repair
# buffer that drives only that register is moved beside it. Otherwise the register goes to the
# nearest leaf whose mean arrival is within a few ps of its own, or gets a buffer of its own when no
# such leaf is near.
set ::eco_clock_count 0
proc eco_clock_slow_sinks {max_slew max_distance max_shift max_sinks buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set touched {}
  set leaves [eco_clock_leaves]
  foreach pin [eco_clock_register_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $max_slew} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set here [eco_clock_xy $pin]
    set distance [eco_clock_distance $here [eco_clock_xy $driver]]
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set what ""

    if {![string match clkbuf_* [$driver_inst getName]] && [llength [$old getITerms]] == 2} {
      $driver_inst setPlacementStatus PLACED
      $driver_inst setLocation [expr {round(([lindex $here 0] + 1.0) * $dbu)}] [expr {round([lindex $here 1] * $dbu)}]
      lappend touched [$old getName] [[[$driver_inst findITerm A] getNet] getName]
      set what "[$driver_inst getName] moved beside it"
    } else {
      set best {}
      foreach leaf $leaves {
        lassign $leaf name x y sinks mean
        set d [eco_clock_distance $here [list $x $y]]
        if {$name eq [$old getName] || $sinks >= $max_sinks || abs($mean - $arrival) > $max_shift || $d > $max_distance} {
          continue
        }
        if {$best eq {} || $d < [lindex $best 1]} {
          set best [list $name $d $mean]
        }
      }
      if {$best ne {}} {
        lassign $best new_name new_distance new_mean
        $iterm disconnect
        $iterm connect [$block findNet $new_name]
        lappend touched [$old getName] $new_name
        set what [format "moved to %s, %.1f um away (mean %.1f ps)" $new_name $new_distance $new_mean]
      } else {
        incr ::eco_clock_count
        set name clkbuf_sink_$::eco_clock_count
        insert_buffer -buffer_cell $buffer -net [get_nets [$old getName]] -load_pins $pin \
          -location [list [expr {[lindex $here 0] + 1.0}] [lindex $here 1]] \
          -buffer_name $name -net_name clknet_sink_$::eco_clock_count
        lappend touched [$old getName] clknet_sink_$::eco_clock_count
        set what "given $name"
      }
    }
    utl::info FLW 961 [format "%s: %.1f um from %s, slew %.1f ps, arrival %.1f ps, %s." \
      [get_full_name $pin] $distance [get_full_name $driver] $slew $arrival $what]
  }
  return [lsort -unique $touched]
}

# registers that take a port's data or drive a port, on one clock
proc eco_clock_port_registers {clock} {
  set registers {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} continue
    lappend registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {[get_property $pin is_port]} continue
    lappend registers [get_full_name [get_cells -of_objects $pin]]
  }
  set pins {}
  foreach name [lsort -unique $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 1 && [lmap c [get_property $pin clocks] {get_property $c name}] eq [list $clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Port registers whose clock is more than max_early ahead of the mean of all port registers on their
# clock get one buffer after their leaf buffer, which delays the whole leaf.
proc eco_clock_early_leaves {clock max_early cell} {
  set pins [eco_clock_port_registers $clock]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 963 [format "%d port registers of %s, mean clock arrival %.1f ps, earliest %.1f ps." \
    [llength $pins] $clock $mean [tcl::mathfunc::min {*}$arrivals]]
  set leaves {}
  foreach pin $pins arrival $arrivals {
    if {$arrival < $mean - $max_early} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] == 1 && [string match clkbuf_leaf_* [get_full_name [get_cells -of_objects $driver]]]} {
        dict set leaves [get_full_name $net] [get_full_name $driver]
      }
    }
  }
  set touched {}
  set count 0
  dict for {net driver} $leaves {
    lassign [eco_clock_xy $driver] x y
    insert_buffer -buffer_cell $cell -net [get_nets $net] -location [list [expr {$x + 1.0}] $y] \
      -buffer_name clkbuf_delay_$count -net_name clknet_delay_$count
    utl::info FLW 964 "Leaf $net delayed by clkbuf_delay_$count."
    lappend touched $net clknet_delay_$count
    incr count
  }
  return $touched
}
