# Floorplan geometry in um, derived from the partitions' abstracts. The banks form a 2x2 array with the
# walker east of it. The top's own cells fill the front end (west strip), the back end (strip between
# the bank array and the walker) and the control corner (above the walker).
proc mmu_plan {} {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
  set plan [dict create site [expr {double([$site getWidth]) / $dbu}] row [expr {double([$site getHeight]) / $dbu}]]

  foreach name {mmu_bank mmu_walker} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no abstract for $name"
    }
    dict set plan $name [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  }
  lassign [dict get $plan mmu_bank] bank_w bank_h
  lassign [dict get $plan mmu_walker] walker_w walker_h

  # strip widths and gaps
  set front_end 18.0
  set channel 12.0
  set back_end 12.0
  set edge 2.0
  # east of the walker, rows for the buffers of the L2 ports
  set port_strip 6.48
  set margin 1.08
  dict set plan margin $margin

  # Everything sits on the site and row grid of the core. Channels round down, since 12 um is
  # their limit.
  set sx [dict get $plan site]
  set sy [dict get $plan row]
  proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
  proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

  set col0 [snap_up $front_end $sx]
  set col1 [snap_down [expr {$col0 + $bank_w + $channel}] $sx]
  set back [expr {$col1 + $bank_w}]
  set walker_x [snap_down [expr {$back + $back_end}] $sx]
  set row0 [expr {$margin + [snap_up [expr {$edge - $margin}] $sy]}]
  set row1 [expr {$margin + [snap_down [expr {$row0 + $bank_h + $channel - $margin}] $sy]}]

  set die_w [expr {$walker_x + $walker_w + $port_strip}]
  set die_h [expr {$row1 + $bank_h + $edge}]
  dict set plan die [list 0 0 $die_w $die_h]
  dict set plan core [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]

  # partitions: the upper row is mirrored so that every bank faces the central channel
  dict set plan u_bank2 [list $col0 $row0 R0]
  dict set plan u_bank0 [list $col0 $row1 MX]
  dict set plan u_bank3 [list $col1 $row0 R0]
  dict set plan u_bank1 [list $col1 $row1 MX]
  dict set plan u_walker [list $walker_x $row0 R0]
  dict set plan control [list $walker_x [expr {$row0 + $walker_h}] $die_w $die_h]

  # channels between partitions
  dict set plan central_channel [list $col0 [expr {$row0 + $bank_h}] $back $row1]
  dict set plan vertical_channel [list [expr {$col0 + $bank_w}] $row0 $col1 [expr {$row1 + $bank_h}]]
  return $plan
}
