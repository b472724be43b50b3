# port names matching the patterns, in the order of the patterns and of bit index
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && $name ni $found} {
        lappend found $name
      }
    }
  }
  if {![llength $found]} {
    error "no port matches $patterns"
  }
  return $found
}

# pins in a row along one die edge, from start (um along the edge) by step,
# each on its nearest track; returns the position after the last pin
proc place_edge_pins {names edge start step layer_name} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length 0.24
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  set along $start
  foreach name $names {
    set track [expr {round(($along * $dbu - $origin) / $pitch)}]
    set along [expr {($origin + $track * $pitch) / $dbu}]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / $dbu + $length / 2}] $along]
        set size [list $length $width]
      }
      east {
        set location [list [expr {[$die xMax] / $dbu - $length / 2}] $along]
        set size [list $length $width]
      }
      south {
        set location [list $along [expr {[$die yMin] / $dbu + $length / 2}]]
        set size [list $width $length]
      }
      north {
        set location [list $along [expr {[$die yMax] / $dbu - $length / 2}]]
        set size [list $width $length]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
  return $along
}

# a group of pins centred on a point of an edge
proc place_centred_pins {names edge centre step layer_name} {
  set start [expr {$centre - $step * ([llength $names] - 1) / 2.0}]
  return [place_edge_pins $names $edge $start $step $layer_name]
}

# instances of one master, sorted by name
proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
