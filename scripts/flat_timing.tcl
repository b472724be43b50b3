source [file join [file dirname [info script]] liberty.tcl]
fconfigure stdout -buffering line
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORTS)
set insertion_limit 595.0
set skew_limit 100.0
file mkdir $reports
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  foreach failure $::failures {
    puts "FAIL $failure"
  }
  if {[llength $::failures]} {
    puts "FAIL flat $::mode $::corner: [llength $::failures] faults"
    exit 1
  }
  puts [format "PASS flat %s %s: setup %.1f ps, hold %.1f ps, insertion at most %.1f ps, skew %.1f ps" \
    $::mode $::corner $::setup $::hold $::latest [expr {$::latest - $::earliest}]]
  exit 0
}

# inputs
foreach file [lsort -unique [concat $::env(NETLISTS) [lmap {path spef} $::env(SPEFS) {set spef}] $::env(SDC)]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {$corner ni {SS FF} || $mode ni {func shift}} {
  fail "corner $corner or mode $mode is not known"
}
if {[llength $failures]} {
  finish
}

suppress_msg 1212
foreach library [liberty_files $corner] {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# every leaf cell but the physical ones has a timing model
set black_boxes {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set inst [$iterator next]
  set cell [$inst cell]
  if {[$cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_name $cell]]} {
    lappend black_boxes [get_full_name $inst]
  }
}
$iterator finish
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] instances have no timing model, such as [lrange $black_boxes 0 2]"
  finish
}

# parasitics, each partition's at its instances
set partitions {}
foreach {path spef} $::env(SPEFS) {
  if {$path eq "-"} {
    if {[catch {read_spef $spef} message]} {
      fail "$spef: $message"
    }
  } else {
    if {[get_cells -quiet $path] eq "" || [get_cells -quiet $path/*] eq ""} {
      fail "$path is not a linked partition"
      continue
    }
    if {[catch {read_spef -path $path $spef} message]} {
      fail "$spef at $path: $message"
    }
    dict lappend partitions [get_property [get_cells $path] ref_name] $path
  }
}
report_parasitic_annotation -report_unannotated > $reports/unannotated.txt
set bare {}
foreach line [split [read [open $reports/unannotated.txt]] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] loaded nets have no parasitics, such as [lrange $bare 0 2]"
}
if {[llength $failures]} {
  finish
}

# The top's port budgets count from the mean arrival at the top's own registers, as at the top's
# sign-off, where the partitions are views. Clocks of the same name time the tree once to find the
# register nearest that mean for each clock.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name axi_clk -period 2222 [get_ports axi_clk]
set_propagated_clock [all_clocks]
set partition_names [lmap inst [get_cells *] {
  expr {[get_property $inst is_hierarchical] && [regexp {^u_(bank\d|walker)$} [get_full_name $inst]] ? [get_full_name $inst] : [continue]}
}]
foreach {clock variable} {clk MMU_REFERENCE_CLK axi_clk MMU_REFERENCE_AXI_CLK} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $partition_names} {
      continue
    }
    if {[get_property $pin clocks] ne [get_clocks $clock]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late ne "INF" && $early ne "INF"} {
      dict set times [get_full_name $pin] [expr {($late + $early) / 2.0}]
    }
  }
  if {![dict size $times]} {
    fail "no register of the top on $clock"
    finish
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set nearest [lindex [lsort -real -index 1 [lmap {pin time} $times {list $pin [expr {abs($time - $mean)}]}]] 0 0]
  set ::env($variable) $nearest
  puts [format "port reference of %s: %s, mean of the top's %d registers %.1f ps" $clock $nearest [dict size $times] $mean]
}
delete_clock [all_clocks]

# constraints of the mode, with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the SRAM views are typical only, so they carry 10% each way as in the partitions' own runs
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup == Inf || $hold == Inf} {
  fail "no constrained path in mode $mode"
  finish
}
puts [format "worst setup slack %.1f ps, total %.1f ps" $setup [total_negative_slack -max]]
puts [format "worst hold slack %.1f ps, total %.1f ps" $hold [total_negative_slack -min]]
if {$setup < 0} {
  fail [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  fail [format "hold slack %.1f ps" $hold]
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold.rpt
report_checks -path_delay max -format full_clock_expanded >> $reports/setup.rpt
report_checks -path_delay min -format full_clock_expanded >> $reports/hold.rpt

# clock insertion at every register's clock pin: the late arrival of the rising edge
set arrivals [open $reports/insertion.txt w]
set latest -1e30
set earliest 1e30
set counts {}
set spread {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    puts $arrivals [format "%s %s %.1f" $clock [get_full_name $pin] $time]
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $partition_names} {
      set level top
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      append level " SRAM"
    }
    dict lappend spread "$clock $level" $time
    dict incr counts $clock
    if {$time > $latest} {
      set latest $time
      set latest_pin "[get_full_name $pin] ($clock)"
    }
    if {$time < $earliest} {
      set earliest $time
      set earliest_pin "[get_full_name $pin] ($clock)"
    }
  }
  $paths finish
}
close $arrivals
if {![dict size $counts]} {
  fail "no register has a propagated clock"
  finish
}
puts "registers: [join [lmap {clock count} $counts {format "%s %d" $clock $count}] {, }]"
foreach key [lsort [dict keys $spread]] {
  set times [dict get $spread $key]
  puts [format "arrival %s: %d pins, %.1f to %.1f ps" $key [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
# Each partition's clock pin, read as the earliest arrival at the loads of its clock net inside
# it. A figure only: the specification's 170 ps at SS is not judged by this script.
foreach inst $partition_names {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $inst/clk]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_hierarchical] == 0} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $times]} {
    puts [format "clock pin %s/clk: %.1f ps at its first load" $inst [tcl::mathfunc::min {*}$times]]
  } else {
    puts "clock pin $inst/clk: no load found inside, not measured"
  }
}
puts [format "insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" $latest $latest_pin $earliest $earliest_pin [expr {$latest - $earliest}]]
if {$latest > $insertion_limit} {
  fail [format "insertion %.1f ps is over %.0f ps at %s" $latest $insertion_limit $latest_pin]
}
if {$latest - $earliest > $skew_limit} {
  fail [format "skew %.1f ps is over %.0f ps" [expr {$latest - $earliest}] $skew_limit]
}

# Boundary slack of each partition port in each placement, the rebudget record's table. A path
# through a boundary pin reaches the leaf loads on its far side, inside for an input and outside for
# an output, so their worst slack is the pin's.
proc port_slack {inst port side} {
  set pin [get_pins $inst/$port]
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets -quiet $inst/$port]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set worst ""
  if {$net in {"" NULL}} {
    return ""
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_hierarchical] || [get_property $load clocks] ne ""} {
      continue
    }
    set slack [get_property $load slack_$side]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "" : [format %.1f $worst]}]
}

# Delay outside each partition port in each placement, counted from the mean clock arrival at the
# instance's registers as the partition's budgets are: for an input the arrival at its loads inside,
# for an output the time its outside loads need, each with the wire to the boundary counted outside.
proc pin_time {pin property} {
  set times [lmap edge {rise fall} {get_property $pin ${property}_$edge}]
  set times [lsearch -all -inline -not -regexp $times {INF|^$}]
  if {![llength $times]} {
    return ""
  }
  return [expr {[string match *max* $property] ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

proc mean_arrivals {instances} {
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [lindex [split $name /] 0]
    if {$inst ni $instances} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "INF" || $early eq "INF"} {
      continue
    }
    dict lappend sums $inst [expr {($late + $early) / 2.0}]
  }
  return [dict map {inst times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

proc outside_delay {inst port mean} {
  set period [get_property [get_clocks clk] period]
  set pin [get_pins $inst/$port]
  set inner [get_nets -quiet $inst/$port]
  if {[get_property $pin direction] eq "input"} {
    set net $inner
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net in {"" NULL} || $inner in {"" NULL}} {
    return {"" ""}
  }
  set late ""
  set early ""
  set driver [lindex [get_pins -quiet -of_objects $inner -filter "direction == output"] 0]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load is_hierarchical] || [get_property $load clocks] ne ""} {
      continue
    }
    set inside [string match $inst/* [get_full_name $load]]
    set input [expr {[get_property $pin direction] eq "input"}]
    if {$inside != $input} {
      continue
    }
    if {$input} {
      set max [pin_time $load arrival_max]
      set min [pin_time $load arrival_min]
      if {$max ne ""} { set max [expr {$max - $mean}] }
      if {$min ne ""} { set min [expr {$min - $mean}] }
    } else {
      set max ""
      set min ""
      set slack_max [pin_time $load slack_max]
      set slack_min [pin_time $load slack_min]
      set load_max [pin_time $load arrival_max]
      set load_min [pin_time $load arrival_min]
      set driver_max [expr {$driver eq "" ? "" : [pin_time $driver arrival_max]}]
      set driver_min [expr {$driver eq "" ? "" : [pin_time $driver arrival_min]}]
      if {"" ni [list $slack_max $load_max $driver_max]} {
        set max [expr {$period + $mean - 35.0 - ($load_max + $slack_max) + ($load_max - $driver_max)}]
      }
      if {"" ni [list $slack_min $load_min $driver_min]} {
        set min [expr {$mean + 8.0 - ($load_min - $slack_min) + ($load_min - $driver_min)}]
      }
    }
    if {$max ne "" && ($late eq "" || $max > $late)} { set late $max }
    if {$min ne "" && ($early eq "" || $min < $early)} { set early $min }
  }
  return [list [expr {$late eq "" ? "" : [format %.1f $late]}] [expr {$early eq "" ? "" : [format %.1f $early]}]]
}

dict for {master instances} $partitions {
  set means [mean_arrivals $instances]
  foreach inst $instances {
    if {![dict exists $means $inst]} {
      fail "$inst has no register with a propagated clock"
      finish
    }
    puts [format "%s mean register clock arrival %.1f ps" $inst [dict get $means $inst]]
  }
  set table [open $reports/${master}_outside.csv w]
  puts $table "port,[join [lmap inst $instances {string cat $inst _max}] ,],[join [lmap inst $instances {string cat $inst _min}] ,]"
  set first [lindex $instances 0]
  foreach pin [lsort -dictionary [lmap pin [get_pins $first/*] {get_full_name $pin}]] {
    set port [string range $pin [string length $first/] end]
    set maxima {}
    set minima {}
    foreach inst $instances {
      lassign [outside_delay $inst $port [dict get $means $inst]] max min
      lappend maxima $max
      lappend minima $min
    }
    puts $table [join [concat [list $port] $maxima $minima] ,]
  }
  close $table
}

dict for {master instances} $partitions {
  set table [open $reports/${master}_ports.csv w]
  puts $table "port,[join [lmap inst $instances {string cat $inst _setup}] ,],[join [lmap inst $instances {string cat $inst _hold}] ,]"
  set first [lindex $instances 0]
  set worst {}
  foreach pin [lsort -dictionary [lmap pin [get_pins $first/*] {get_full_name $pin}]] {
    set port [string range $pin [string length $first/] end]
    set row [list $port]
    foreach side {max min} {
      foreach inst $instances {
        set slack [port_slack $inst $port $side]
        lappend row $slack
        if {$slack ne "" && (![dict exists $worst $inst,$side] || $slack < [dict get $worst $inst,$side])} {
          dict set worst $inst,$side $slack
        }
      }
    }
    puts $table [join $row ,]
  }
  close $table
  foreach inst $instances {
    set setup_text [expr {[dict exists $worst $inst,max] ? [dict get $worst $inst,max] : "none"}]
    set hold_text [expr {[dict exists $worst $inst,min] ? [dict get $worst $inst,min] : "none"}]
    puts "$inst ($master) ports: worst setup $setup_text ps, worst hold $hold_text ps"
  }
}
finish
