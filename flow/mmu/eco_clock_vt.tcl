# Clock-leaf threshold ECO on the routed and filled top (make top-eco-clock-vt), read against
# sign-off's extracted parasitics of both corners. Flat timing (make checks-flat CORNER=SS) writes
# every register's clock arrival at SS to insertion.txt; each register of the top whose arrival
# there is later than ECO_CLOCK_LATEST (ps) has the buffer that drives its clock pin swapped to the
# next faster threshold variant of the same cell (R to L, L to SL). The variants share outline and
# pin shapes, so no cell moves and no wire changes, and the routed database stays as it is. A
# swap moves every register of that leaf earlier, so the script prints the arrival of each
# register of a swapped leaf before and after, and the worst setup and hold slack of both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set latest $::env(ECO_CLOCK_LATEST)
set arrivals_file $::env(ECO_CLOCK_ARRIVALS)

# registers of the top (no partition instance in the path) later than the bound
set late {}
set fh [open $arrivals_file]
set lines 0
while {[gets $fh line] >= 0} {
  incr lines
  if {![regexp {^(\S+)\s+(\S+)/(\S+)\s+([0-9.]+)$} $line -> clock inst pin time]} {
    close $fh
    utl::error FLW 800 "$arrivals_file: unreadable line: $line"
  }
  if {$time > $latest && ![string match {u_bank[0-3]/*} $inst] && ![string match {u_walker/*} $inst]} {
    lappend late [list $inst/$pin $time]
  }
}
close $fh
if {$lines == 0} {
  utl::error FLW 801 "$arrivals_file holds no arrival."
}
utl::info FLW 802 "[llength $late] of $lines register clock pins of the top later than $latest ps in flat timing."

proc eco_status {} {
  format "setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# the latest arrival of the clock at a pin (slow corner), in ps as the timer reports it
proc eco_pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# the register clock pins on a net, with their latest arrival
proc eco_leaf_arrivals {net} {
  set result {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    dict set result [get_full_name $pin] [eco_pin_arrival $pin]
  }
  return $result
}

# the cell that drives a net, or ""
proc eco_net_driver {net} {
  set driver ""
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
    set driver [get_cells -of_objects $candidate]
  }
  return $driver
}

# The next faster threshold variant of a cell's master with the same outline, or "".
proc eco_faster {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
    return ""
  }
  set faster ${base}[dict get {R L L SL} $flavor]
  set new_master [[ord::get_db] findMaster $faster]
  if {$new_master eq "NULL" || [$new_master getWidth] != [[$inst getMaster] getWidth] || \
      [$new_master getHeight] != [[$inst getMaster] getHeight]} {
    return ""
  }
  return $faster
}

utl::info FLW 803 "Before: [eco_status]."
# every late pin with its arrival in this session before any swap
set late_pins {}
foreach entry $late {
  lassign $entry name flat
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    # the database keeps the brackets of a flattened bus name escaped
    set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
  }
  if {![llength $pin]} {
    utl::error FLW 804 "$name of $arrivals_file is not a pin of the top."
  }
  lappend late_pins [list $name $flat $pin [eco_pin_arrival $pin]]
}
set swapped {}
foreach entry $late_pins {
  lassign $entry name flat pin start
  # Walk up the clock path from the leaf: a buffer is swapped while the pin is still late, and
  # a buffer above the leaf only if its net drives that one buffer alone, so that no other
  # branch moves.
  set net [get_nets -of_objects $pin]
  set level 0
  while {$flat + [eco_pin_arrival $pin] - $start > $latest && $level < 6} {
    set driver [eco_net_driver $net]
    if {$driver eq ""} {
      utl::warn FLW 805 "$name: no cell drives [get_full_name $net]; left at [format %.1f [expr {$flat + [eco_pin_arrival $pin] - $start}]] ps."
      break
    }
    if {$level > 0 && [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      utl::warn FLW 806 "$name: [get_full_name $net] drives other branches too; left at [format %.1f [expr {$flat + [eco_pin_arrival $pin] - $start}]] ps."
      break
    }
    set driver_name [get_full_name $driver]
    set faster [eco_faster $driver]
    if {![dict exists $swapped $driver_name] && $faster ne ""} {
      set master [[[sta::sta_to_db_inst $driver] getMaster] getName]
      set before [eco_leaf_arrivals [get_nets -of_objects $pin]]
      replace_cell $driver $faster
      dict set swapped $driver_name [list $master $faster]
      set after [eco_leaf_arrivals [get_nets -of_objects $pin]]
      utl::info FLW 807 [format "%s %s -> %s for %s (flat arrival %.1f ps):" $driver_name $master $faster $name $flat]
      dict for {sink old} $before {
        utl::info FLW 807 [format "  %s %.1f -> %.1f ps" $sink $old [dict get $after $sink]]
      }
    }
    # one level up: the net at the driver's input
    set input [get_pins -of_objects $driver -filter "direction == input"]
    if {[llength $input] != 1} {
      utl::warn FLW 808 "$name: $driver_name is no buffer; left at [format %.1f [expr {$flat + [eco_pin_arrival $pin] - $start}]] ps."
      break
    }
    set net [get_nets -of_objects $input]
    incr level
  }
  utl::info FLW 809 [format "%s: flat arrival %.1f ps, now %.1f ps." $name $flat [expr {$flat + [eco_pin_arrival $pin] - $start}]]
}
utl::info FLW 810 "After [dict size $swapped] clock threshold swaps: [eco_status]."
write_db $::env(RESULTS_DIR)/6_1_fill.odb
