# Reorders scan chains by the built clock tree.
#
# Chains are stitched by location before the tree exists. On a gated tree,
# neighbours on different branches can be clocked 150 ps or more apart, and
# every hop whose capturing flop is clocked later than its launching flop
# needs hold buffers in shift mode. Once the tree is built and timed, each
# chain keeps its flops, ports and length, but visits them from the latest
# clock arrival to the earliest, in bins of ORDER_BIN_PS, and by nearest
# neighbour inside a bin. A hop then goes to a flop clocked no later than
# its source, give or take a bin.

set order_bin_ps 10.0

proc order_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net's loads, seen through any buffers that repair put on it.
proc order_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[order_is_buffer $inst] && ![string match scan_out*_buffer [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc order_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The flops of chain k, from scan_in[k] to scan_out[k], the input pin of the
# output gate (or buffer) and the input buffer's output net.
proc order_walk {block chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "chain $chain has no scan ports"
  }
  # The chain ends at the gate that holds its scan output low outside
  # shift, or at the output buffer where there is no gate.
  set out_buffer [$block findInst scan_out${chain}_gate]
  if {$out_buffer eq "NULL"} {
    set out_buffer [$block findInst scan_out${chain}_buffer]
  }
  set in_net [$block findNet scan_chain${chain}_in]
  if {$out_buffer eq "NULL" || $in_net eq "NULL"} {
    error "chain $chain has no stitched ends"
  }
  set out_pin [$out_buffer findITerm A]
  set flops {}
  set net $in_net
  while {1} {
    set next {}
    foreach iterm [order_loads $net] {
      set inst [$iterm getInst]
      if {[order_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next $inst
      } elseif {[$inst getName] eq [$out_buffer getName]} {
        lappend next END
      }
    }
    if {[llength $next] != 1} {
      error "chain $chain branches or breaks after [llength $flops] flops ([llength $next] successors)"
    }
    if {$next eq "END"} {
      break
    }
    lappend flops $next
    if {[llength $flops] > 5000} {
      error "chain $chain does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
  return [list $flops $out_pin $in_net]
}

# Removes the buffers that drive nothing after a rewiring.
proc order_sweep {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![order_is_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Each chain keeps its last flop, which the stitching chose so that no
# synchroniser's first stage ends a chain.
proc order_chains_by_clock {block chains report_file} {
  global order_bin_ps
  set report [open $report_file w]
  set swept {}
  foreach chain $chains {
    lassign [order_walk $block $chain] flops out_pin in_net
    set last_flop [lindex $flops end]
    set bins [dict create]
    foreach inst [lrange $flops 0 end-1] {
      set pin [get_pins [$inst getName]/CLK]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "no clock arrival at [$inst getName]/CLK"
      }
      set bin [expr {int(floor($arrival / $order_bin_ps))}]
      lassign [$inst getLocation] x y
      dict lappend bins $bin [list $x $y $inst]
    }
    # Latest bin first; inside a bin, nearest neighbour from the last flop.
    set order {}
    set last_x 0
    set last_y 0
    set first 1
    foreach bin [lsort -integer -decreasing [dict keys $bins]] {
      set left [dict get $bins $bin]
      if {$first} {
        set left [lsort -integer -index 1 $left]
        lassign [lindex $left 0] last_x last_y
        set first 0
      }
      while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $left {
          set distance [expr {abs([lindex $flop 0] - $last_x) + abs([lindex $flop 1] - $last_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lassign $flop last_x last_y
        lappend order [lindex $flop 2]
      }
    }
    lappend order $last_flop
    if {[llength $order] != [llength $flops]} {
      error "chain $chain lost flops in reordering"
    }

    # Rewire each SI to its new source's QN net. The first flop takes the
    # net that fed the old first flop, behind any buffers on the way from
    # the scan input; the last flop and its path to the scan output stay.
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL" && $old ne $previous} {
        $si disconnect
        lappend swept [$old getName]
      }
      if {[$si getNet] eq "NULL"} {
        $si connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        error "flop [$inst getName] has no QN net"
      }
    }
    # The chain must walk again, through the same flops.
    lassign [order_walk $block $chain] walked
    if {[llength $walked] != [llength $flops]} {
      error "chain $chain walks [llength $walked] flops after reordering, not [llength $flops]"
    }
    set span_before 0.0
    set span_after 0.0
    foreach list [list $flops $order] name {before after} {
      set total 0
      set px ""
      foreach inst $list {
        lassign [$inst getLocation] x y
        if {$px ne ""} {
          set total [expr {$total + abs($x - $px) + abs($y - $py)}]
        }
        set px $x
        set py $y
      }
      set span_$name [ord::dbu_to_microns $total]
    }
    puts $report [format "chain %d flops %d bins %d hops_um %.0f -> %.0f" \
      $chain [llength $order] [dict size $bins] $span_before $span_after]
  }
  foreach name [lsort -unique $swept] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      order_sweep $net
    }
  }
  close $report
}
