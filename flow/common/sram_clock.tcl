# SRAM CLOCKS ON THE REGISTER TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the root net before
# the tree is built, and each then gets a buffer of its own beside its clock
# pin, fed from the net that feeds the closest register leaf buffer, so that
# it sits at leaf depth without loading a leaf.

proc detach_sram_clocks {block root_net pin_name} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set pin [$inst findITerm $pin_name]
    if {[$pin getNet] ne $root_net} {
      error "[$inst getName] is not clocked from [$root_net getName]"
    }
    $pin disconnect
    lappend pins $pin
  }
  return $pins
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaves are the nets below the root, through clock buffers only, that clock
# at least one flop.
proc register_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} {
    error "no register leaf below [$root_net getName]"
  }
  return $leaves
}

proc attach_sram_clocks {block pins root_net clock_buffer} {
  set leaves [register_leaves $root_net]
  set buffer_master [[ord::get_db] findMaster $clock_buffer]
  foreach pin $pins {
    lassign [pin_location $pin] sram_x sram_y
    set best ""
    foreach net $leaves {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [pin_location $iterm] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
    }
    set sram [$pin getInst]
    set feed [[[$best getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_[string map {. _} [$sram getName]]]
    set sram_net [odb::dbNet_create $block [$buffer getName]_net]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    if {$sram_x <= [[$sram getBBox] xMin]} {
      set sram_x [expr {$sram_x - [$buffer_master getWidth]}]
    }
    $buffer setLocation $sram_x $sram_y
    $buffer setPlacementStatus PLACED
    puts "[$sram getName] clocked beside [[$best getInst] getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away, from [$feed getName]"
  }
}
