set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# driver of a net past buffers and inverters: a flop, a port name, or nothing
proc net_source {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[[$driver getMaster] isSequential]} {
      return [list flop $driver]
    } else {
      return {}
    }
  }
  return {}
}

# reset copies: each partition's reset flop stands just outside its rst_n pin
foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_walker} {
  set inst [$block findInst $partition]
  set pin [$inst findITerm rst_n]
  lassign [net_source [$pin getNet]] kind flop
  if {$kind ne "flop"} {
    utl::error FLW 930 "$partition/rst_n is not driven by a flop of its own."
  }
  lassign [$pin getAvgXY] - x y
  set box [$inst getBBox]
  set gap [expr {round(2.0 * $dbu)}]
  set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 {set y [expr {[$box yMin] - $gap}]}
    1 {set y [expr {[$box yMax] + $gap}]}
    2 {set x [expr {[$box xMin] - $gap}]}
    3 {set x [expr {[$box xMax] + $gap}]}
  }
  $flop setLocation $x $y
  utl::info FLW 931 [format "%s reset flop %s at %.1f, %.1f um." $partition [$flop getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# scan chains of the top's own flops, one clock domain each, stitched by location in a serpentine over
# horizontal bands from the south edge up; SDFH has only QN, so each chain inverts at every flop
set band_height 5.4
set chain_limit 1000
set flops {clk {} axi_clk {}}
set first_stages {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [net_source [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || ![dict exists $flops $clock]} {
    utl::error FLW 932 "[$inst getName] is clocked by neither clk nor axi_clk."
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  dict lappend flops $clock [list $band [expr {$band % 2 ? -$x : $x}] $inst]

  # a synchronizer's first stage samples an asynchronous port
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && $source in {rst_n axi_rst_n}} {
    lappend first_stages $inst
  } elseif {$kind eq "flop"} {
    dict set second_stage $source $inst
  }
}

# each first stage is followed in its chain by its second stage
set followers {}
foreach first $first_stages {
  if {![dict exists $second_stage $first]} {
    utl::error FLW 933 "Synchronizer stage [$first getName] has no second stage."
  }
  dict set followers $first [dict get $second_stage $first]
}
set moved [dict values $followers]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Repeaters on a scan input's way to its chain's first flop. The scan inputs lie at the die's
# south-west corner and a chain's first flop may lie at the far end of the die, so that the net
# ran up to 440 by 205 um along the die's edges, where no row lies (mmu_edge_nets), and was kept
# from every repair: at de88c08 three scan inputs reached 1.70 to 1.97 ns at SS against 0.32.
# The way goes up the west strip to the central channel, along that channel, and, for a flop east
# of the bank array, along the channel between the banks and the walker; a repeater stands every
# step um of it, on rows of the top's own.
proc scan_in_way {block dbu from to} {
  set lower {}
  set upper {}
  set bank_x0 1e12
  set bank_x1 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_bank* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend lower [$box yMax]
    lappend upper [$box yMin]
    set bank_x0 [expr {min($bank_x0, [$box xMin])}]
    set bank_x1 [expr {max($bank_x1, [$box xMax])}]
  }
  # the central channel lies between the lower banks' tops and the upper banks' bottoms
  set tops [lsort -integer $lower]
  set bottoms [lsort -integer $upper]
  set channel_y [expr {([lindex $tops 1] + [lindex $bottoms 2]) / 2.0 / $dbu}]
  set walker [[$block findInst u_walker] getBBox]
  set east_x [expr {($bank_x1 + [$walker xMin]) / 2.0 / $dbu}]
  set west_x [expr {$bank_x0 / $dbu}]
  lassign $from x0 y0
  lassign $to x1 y1
  if {$x1 < $west_x} {
    return [list $from [list $x0 $y1] $to]
  }
  if {$x1 <= $bank_x1 / $dbu} {
    return [list $from [list $x0 $channel_y] [list $x1 $channel_y] $to]
  }
  return [list $from [list $x0 $channel_y] [list $east_x $channel_y] [list $east_x $y1] $to]
}

# points every step um along a way, short of its end
proc way_points {way step} {
  set points {}
  set carried 0.0
  for {set i 0} {$i < [llength $way] - 1} {incr i} {
    lassign [lindex $way $i] xa ya
    lassign [lindex $way [expr {$i + 1}]] xb yb
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    set at [expr {$step - $carried}]
    while {$at < $length} {
      set f [expr {$at / $length}]
      lappend points [list [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}]]
      set at [expr {$at + $step}]
    }
    set carried [expr {$length - ($at - $step)}]
  }
  # no repeater within a third of a step of the end
  if {[llength $points]} {
    lassign [lindex $points end] xp yp
    lassign [lindex $way end] xe ye
    if {abs($xe - $xp) + abs($ye - $yp) < $step / 3.0} {
      set points [lrange $points 0 end-1]
    }
  }
  return $points
}

set scan_in_step 60.0

foreach clock {clk axi_clk} {
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    set inst [lindex $item 2]
    if {$inst in $moved} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $followers $inst]} {
      lappend ordered [dict get $followers $inst]
    }
  }

  set ports $::env(MMU_SCAN_CHAINS_[string toupper $clock])
  set length [expr {int(ceil([llength $ordered] / double([llength $ports])))}]
  set start 0
  foreach port $ports {
    set end [expr {min($start + $length, [llength $ordered]) - 1}]
    # no chain ends on a synchronizer's first stage
    if {[dict exists $followers [lindex $ordered $end]]} {
      incr end
    }
    set members [lrange $ordered $start $end]
    set start [expr {$end + 1}]
    if {[llength $members] > $chain_limit || [llength $members] == 0} {
      utl::error FLW 934 "Scan chain $port on $clock would hold [llength $members] flops."
    }

    regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $members 0] getMaster] getName] -> vt
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]

    # the scan input gets a buffer beside its pin, since the flow buffers only ports with loads
    set in_net [scan_port_net $block "scan_in\[$port\]"]
    if {[llength [$in_net getITerms]]} {
      utl::error FLW 935 "scan_in\[$port\] already has loads."
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
    set previous [odb::dbNet_create $block "scan_in_${port}_buffered"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $previous
    lassign [[$block findBTerm "scan_in\[$port\]"] getFirstPinLocation] - x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # repeaters on the way to the first flop
    set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt]
    lassign [[lindex $members 0] getLocation] fx fy
    set way [scan_in_way $block $dbu [list [expr {$x / $dbu}] [expr {$y / $dbu}]] [list [expr {$fx / $dbu}] [expr {$fy / $dbu}]]]
    set count 0
    foreach point [way_points $way $scan_in_step] {
      set repeater [odb::dbInst_create $block $repeater_master "scan_in_repeater_${port}_$count"]
      set net [odb::dbNet_create $block "scan_in_${port}_repeated_$count"]
      [$repeater findITerm A] connect $previous
      [$repeater findITerm Y] connect $net
      $repeater setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
      $repeater setPlacementStatus PLACED
      set previous $net
      incr count
    }
    if {$count} {
      utl::info FLW 939 "Scan input $port: repeaters $count on [format %.0f [expr {[tcl::mathop::+ {*}[lmap a [lrange $way 0 end-1] b [lrange $way 1 end] {expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}}]]}]] um to its first flop."
    }

    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    # the chain's end replaces the tie on scan_out
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set tie_net [$bterm getNet]
    if {$tie_net ne "NULL"} {
      $bterm disconnect
      if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {![regexp {^(TIE|BUF)} [[$tie getMaster] getName]]} {
          utl::error FLW 936 "scan_out\[$port\] is driven by [$tie getName], not by a tie cell or its buffer."
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    set out_net [odb::dbNet_create $block "scan_out_${port}_net"]
    $bterm connect $out_net
    set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$port"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    $driver setLocation {*}[[lindex $members end] getLocation]
    $driver setPlacementStatus PLACED
    utl::info FLW 937 "Scan chain $port on $clock: [llength $members] flops."
  }
  if {$start != [llength $ordered]} {
    utl::error FLW 938 "[expr {[llength $ordered] - $start}] $clock scan flops are on no chain."
  }
}

# supply pins of the cells added here
global_connect
