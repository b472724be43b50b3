# holds a saved stage and the flow's settings to the block's plan
# (flow/BLOCK/plan.tcl): utilisation, macro keep-outs and orientation, pin
# sides, routing layers and scan chains
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(BLOCK_SDC)
source [expr {[info exists ::env(PLAN)] ? $::env(PLAN) : "$::env(BLOCK_DIR)/plan.tcl"}]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# utilisation: cells, taps and macros over the core
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilisation [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$utilisation > [dict get $plan utilisation]} {
  fail [format "utilisation %.1f%% is over %.1f%%" $utilisation [dict get $plan utilisation]]
}

# macros: orientation from west to east, then south to north, and the keep-out
dict for {master_name orientations} [dict get $plan macros] {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lassign [$inst getLocation] x y
      lappend macros [list $x $y $inst]
    }
  }
  set macros [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $macros]] {lindex $item 2}]
  set found [lmap inst $macros {$inst getOrient}]
  if {$found ne $orientations} {
    fail "$master_name orientations are {$found}, not {$orientations}"
  }
}
set keep_out [expr {round([dict get $plan keep_out] * $dbu)}]
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
proc near_macro {box} {
  foreach macro $::macro_boxes {
    if {[$box xMin] < [$macro xMax] + $::keep_out && [$macro xMin] - $::keep_out < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $::keep_out && [$macro yMin] - $::keep_out < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# the keep-out is cut out of the rows; once the cells are legal, none lies in it
set rows {}
foreach row [$block getRows] {
  if {[near_macro [$row getBBox]]} {
    lappend rows [$row getName]
  }
}
if {[llength $rows]} {
  fail "[llength $rows] rows reach into a macro keep-out, such as [lrange $rows 0 3]"
}
if {[string compare $::env(STAGE) 3_5] >= 0} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE" && [near_macro [$inst getBBox]]} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] cells lie within [dict get $plan keep_out] um of a macro, such as [lrange $intruders 0 3]"
  }
}

# pins: each port on its edge, on a layer no higher than the top layer
set top_level [[$tech findLayer [dict get $plan top_layer]] getRoutingLevel]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  dict for {side patterns} [dict get $plan sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    fail "port $name has no side in the plan"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set on [dict get {west 0 east 0 south 0 north 0} $edge]
      switch $edge {
        west {set on [expr {[$box xMin] == [$die xMin]}]}
        east {set on [expr {[$box xMax] == [$die xMax]}]}
        south {set on [expr {[$box yMin] == [$die yMin]}]}
        north {set on [expr {[$box yMax] == [$die yMax]}]}
      }
      if {!$on} {
        fail "port $name is not on the $edge edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port $name is on [[$box getTechLayer] getName], above [dict get $plan top_layer]"
      }
    }
  }
}

# routing layers: the flow's settings and the supply grid
if {$::env(MAX_ROUTING_LAYER) ne [dict get $plan top_layer]} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not [dict get $plan top_layer]"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "supply [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

# scan chains: from each scan_in through SI and QN to its scan_out, past any
# buffers; every scan flop on exactly one chain, every chain in clk's domain
proc next_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop [$iterm getInst]]
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
set chained [dict create]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [port_net $block "scan_in\[$chain\]"]
  set length 0
  while {1} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain breaks after $length flops at [$net getName] ([llength $loads] scan loads: [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}])"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $load"
      }
      break
    }
    set flop $load
    if {[dict exists $chained [$flop getName]]} {
      fail "chain $chain loops at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $chain
    set clocks [get_property [get_pins "[$flop getName]/CLK"] clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      fail "[$flop getName] on chain $chain is not clocked by clk alone"
    }
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$length > [dict get $plan chain_limit]} {
    fail "chain $chain has $length flops, more than [dict get $plan chain_limit]"
  }
  puts "chain $chain: $length flops"
}
if {[dict size $chained] != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - [dict size $chained]}] scan flops are on no chain"
}

puts [format "utilisation %.1f%%, %d macros, %d ports, %d chains" $utilisation [llength $macro_boxes] [llength [$block getBTerms]] $chains]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS $::env(DESIGN_NAME) $::env(STAGE) keeps to its plan"
