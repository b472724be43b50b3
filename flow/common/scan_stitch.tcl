# scan chains by location: the scan flops are visited in a serpentine over
# horizontal bands from the south edge up, and the path is cut into as many
# chains of equal length as there are scan_in ports; SDFH has only QN, so each
# chain inverts at every flop
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set band_height 5.4
set chain_limit 1000

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the net behind an input port's buffer; the flow buffers only ports that
# had loads, so a scan input gets its buffer here, beside its pin
proc scan_input_net {block name buffer_master} {
  set net [scan_port_net $block $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads]} {
    error "$name already has loads other than a buffer"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_[regsub -all {\D} $name {}]"]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffered
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
  }
}
set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $item 2}]

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chains == 0} {
  error "no scan_in ports"
}
set length [expr {int(ceil([llength $flops] / double($chains)))}]
if {$length > $chain_limit} {
  error "[llength $flops] scan flops need chains of $length, more than $chain_limit"
}

# the port drivers take the threshold voltage of the flops
regexp {_ASAP7_75t_([A-Z]+)$} [[[lindex $flops 0] getMaster] getName] -> vt
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [scan_input_net $block "scan_in\[$chain\]" $buffer_master]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # the chain's end replaces the tie on scan_out
  set out_net [scan_port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  $driver setLocation {*}[[lindex $members end] getLocation]
  $driver setPlacementStatus PLACED
  utl::info FLW 902 "Scan chain $chain: [llength $members] flops."
}

# supply pins of the cells added since the grid was built: port buffers,
# placement buffers, the scan input buffers and the chain drivers
global_connect
