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
