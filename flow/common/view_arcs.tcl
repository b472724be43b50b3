# The model's arcs leave out the derates, are written at one clock-pin and data-pin slew, and keep
# only the latest clock-to-output arrival, which the level above would also take for hold. The
# procedures below time every arc again and rewrite the model's arcs as tables on the library's
# own slew axis.

# Constraints for a view, without the boundary drivers and port delays. A driver would count into
# every arc, the clock pin's included, and the procedures below set their own port delays.
proc write_view_sdc {source target} {
  set file [open $source]
  set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s}]
  close $file
  set file [open $target w]
  puts $file [join $lines "\n"]
  close $file
}

# Related clock pin of each pin in the model. A pin may have arcs to two clock pins only when both
# are named in same, clocks of one waveform, and then keeps the first; its arcs are timed once,
# against the worse of the two.
proc model_related_pins {model {same {}}} {
  set file [open $model]
  set lines [split [read $file] "\n"]
  close $file
  set related {}
  set pin ""
  foreach line $lines {
    regexp {^\s*pin\("(.*)"\)} $line -> pin
    if {[regexp {^\s*related_pin : "(.*)";} $line -> clock_pin]} {
      if {[dict exists $related $pin] && [dict get $related $pin] ne $clock_pin} {
        if {[dict get $related $pin] ni $same || $clock_pin ni $same} {
          error "views: $pin has arcs to both [dict get $related $pin] and $clock_pin"
        }
        continue
      }
      dict set related $pin $clock_pin
    }
  }
  return $related
}

# Setup and hold of each input, given as port and clock pairs, against data-pin slew and then
# clock-pin slew. They carry the derates, since the level above derates no setup or hold arc, and
# no uncertainty. With each input launched at zero, its hold slack is the hold arc negated, and
# its setup slack the period less the setup arc. The period is read after the slack, since a
# generated clock has none until timing is updated.
proc time_checks {inputs clock_ports slews} {
  set_clock_uncertainty 0 [all_clocks]
  set ports {}
  foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock $port
    lappend ports $port
  }
  set checks {}
  foreach data_slew $slews {
    set_input_transition $data_slew $ports
    foreach clock_slew $slews {
      set_input_transition $clock_slew $clock_ports
      foreach {port clock} $inputs {
        foreach rf {rise fall} {
          set hold [get_property $port slack_min_$rf]
          set setup [get_property $port slack_max_$rf]
          set period [get_property $clock period]
          dict lappend checks [get_name $port],hold_rising,$rf [expr {[string match -nocase *inf* $hold] ? "" : -$hold}]
          dict lappend checks [get_name $port],setup_rising,$rf [expr {[string match -nocase *inf* $setup] ? "" : $period - $setup}]
        }
      }
    }
  }
  return $checks
}

# Earliest and latest arrival of each output, given as port and clock pairs, without the derates,
# which the level above applies to the clock-to-output arcs, and against clock-pin slew. With each
# output required at zero, its hold slack is the earliest arrival and its setup slack the period
# less the latest.
proc time_arrivals {outputs clock_ports slews} {
  unset_timing_derate
  set_load 0 [all_outputs]
  foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock $port
  }
  set arrivals {}
  foreach clock_slew $slews {
    set_input_transition $clock_slew $clock_ports
    foreach {port clock} $outputs {
      foreach rf {rise fall} {
        set early [get_property $port slack_min_$rf]
        set late [get_property $port slack_max_$rf]
        set period [get_property $clock period]
        if {[string match -nocase *inf* $early] || [string match -nocase *inf* $late]} {
          continue
        }
        dict lappend arrivals [get_name $port],min,$rf $early
        dict lappend arrivals [get_name $port],max,$rf [expr {$period - $late}]
      }
    }
  }
  return $arrivals
}

proc quoted {values} {
  return \"[join [lmap value $values {format %.5f $value}] {, }]\"
}

# one setup or hold group as a table against data-pin and clock-pin slew
proc check_group {group pin type checks slews guard} {
  set axis [join [lmap value $slews {format %.1f $value}] {, }]
  set result {}
  for {set i 0} {$i < [llength $group]} {incr i} {
    set line [lindex $group $i]
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf]
        && [dict exists $checks $pin,$type,$rf] && "" ni [dict get $checks $pin,$type,$rf]} {
      set values [lmap value [dict get $checks $pin,$type,$rf] {expr {$value + $guard}}]
      set size [llength $slews]
      set rows [lmap row [lsearch -all $slews *] {quoted [lrange $values [expr {$row * $size}] [expr {$row * $size + $size - 1}]]}]
      lappend result "$indent${rf}_constraint(view_check) \{" \
        "$indent  index_1(\"$axis\");" \
        "$indent  index_2(\"$axis\");" \
        "$indent  values([join $rows {, }]);"
      incr i
      continue
    }
    lappend result $line
  }
  return $result
}

# the earliest or the latest copy of a clock-to-output group
proc output_group {group pin side arrivals slews guard} {
  set axis [join [lmap value $slews {format %.1f $value}] {, }]
  set offset [expr {$side eq "min" ? -$guard : $guard}]
  set result {}
  for {set i 0} {$i < [llength $group]} {incr i} {
    set line [lindex $group $i]
    if {$side eq "max" && [regexp {^(\s*)timing_type : } $line -> indent]} {
      # sdf_cond only keeps the two groups apart, since of two equal arcs the timer keeps one
      lappend result $line "${indent}sdf_cond : \"latest\";"
      continue
    }
    if {[regexp {^(\s*)cell_(rise|fall)\(\w+\) \{$} $line -> indent rf]} {
      if {![dict exists $arrivals $pin,$side,$rf]} {
        return ""
      }
      regexp {index_1\("([^"]*)"\)} [lindex $group $i+1] -> loads
      regexp {values\("([^"]*)"\)} [lindex $group $i+2] -> numbers
      set numbers [split $numbers ,]
      # the model's table less its own arrival, at the first slew and no load, gives the load's share
      set own [lindex [dict get $arrivals $pin,max,$rf] 0]
      set rows [lmap arrival [dict get $arrivals $pin,$side,$rf] {
        quoted [lmap value $numbers {expr {$value - $own + $arrival + $offset}}]
      }]
      lappend result "${indent}cell_$rf\(view_delay) \{" \
        "$indent  index_1(\"$axis\");" \
        "$indent  index_2(\"$loads\");" \
        "$indent  values([join $rows {, }]);"
      incr i 2
      continue
    }
    lappend result $line
  }
  return $result
}

# Rewrite the model's setup, hold and clock-to-output arcs in place, each moved by the guard toward
# the pessimistic side, and return the number of groups of each type rewritten.
proc rewrite_model {model checks arrivals slews guard} {
  set file [open $model]
  set lines [split [read $file] "\n"]
  close $file
  set axis [join [lmap value $slews {format %.1f $value}] {, }]
  set result {}
  set pin ""
  set changed {hold_rising 0 setup_rising 0 rising_edge 0}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    regexp {^\s*pin\("(.*)"\)} $line -> pin
    if {[regexp {^(\s*)cell \(} $line -> indent]} {
      lappend result "${indent}lu_table_template(view_check) \{" \
        "$indent  variable_1 : constrained_pin_transition;" \
        "$indent  variable_2 : related_pin_transition;" \
        "$indent  index_1(\"$axis\");" \
        "$indent  index_2(\"$axis\");" \
        "$indent\}" \
        "${indent}lu_table_template(view_delay) \{" \
        "$indent  variable_1 : input_net_transition;" \
        "$indent  variable_2 : total_output_net_capacitance;" \
        "$indent  index_1(\"$axis\");" \
        "$indent  index_2(\"1.0, 10.0, 100.0\");" \
        "$indent\}"
    }
    if {![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      lappend result $line
      continue
    }

    # one timing group
    set group {}
    while {[set line [lindex $lines $i]] ne "$indent\}"} {
      lappend group $line
      incr i
    }
    lappend group $line
    regexp {timing_type : (\S+);} [join $group "\n"] -> type
    if {$type in {hold_rising setup_rising}} {
      set new [check_group $group $pin $type $checks $slews $guard]
      if {$new ne $group} {
        dict incr changed $type
      }
      lappend result {*}$new
    } elseif {$type eq "rising_edge" && [set early [output_group $group $pin min $arrivals $slews $guard]] ne ""} {
      lappend result {*}$early {*}[output_group $group $pin max $arrivals $slews $guard]
      dict incr changed $type
    } else {
      lappend result {*}$group
    }
  }
  set file [open $model w]
  puts -nonewline $file [join $result "\n"]
  close $file
  return $changed
}
