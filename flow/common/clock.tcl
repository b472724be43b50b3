# sram clock pins are taken off the clock net before the tree is built and
# hung on the register tree after it; otherwise the tree builder gives the
# macros a tree of their own, clocked well before the flops around them
proc detach_macro_clocks {} {
  set ::detached_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      lappend ::detached_clocks $inst
      $iterm disconnect
    }
  }
  utl::info FLW 911 "Took [llength $::detached_clocks] macro clock pins off the clock net."
}

# each macro clock pin joins the leaf net of the nearest tree buffer that
# drives flops
proc hang_macro_clocks {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
        set driver [$iterm getInst]
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$driver ne "" && $flops} {
      lappend leaves [list $net {*}[$driver getLocation]]
    }
  }
  foreach inst $::detached_clocks {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    [$inst findITerm clk] connect $best
    utl::info FLW 912 "[$inst getName] clock pin on [$best getName]."
  }
}
