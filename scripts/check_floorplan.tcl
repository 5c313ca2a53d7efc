read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc setting {file name} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "$file sets no $name"
  }
  return $value
}

# FLOW SETTINGS
set floorplan_script flow/slice/2_floorplan.tcl
set place_script flow/slice/5_1_global_place.tcl
set target_utilization [setting $floorplan_script target_utilization]
set aspect [setting $floorplan_script aspect]
set macro_halo [setting $floorplan_script macro_halo]
set chain_limit [setting $place_script chain_limit]
set table_gap [setting $floorplan_script table_gap]
if {$target_utilization != 0.48} { fail "floorplan aims at utilization $target_utilization, not 0.48" }
if {$aspect != 1.5} { fail "floorplan aims at W:H 1:$aspect, not 1:1.5" }
if {$chain_limit > 1000} { fail "chains may hold $chain_limit flops, more than 1000" }
if {$macro_halo <= 0} { fail "no keep-out around the SRAMs" }
# The size-table SRAMs stand a whole number of M4 tracks apart, and at
# least 0.48 um, so that the wire leaving a first read-data pin clears
# the SRAM below (slice run 12).
if {$table_gap < 0.48 || abs($table_gap / 0.048 - round($table_gap / 0.048)) > 1e-6} {
  fail "size-table SRAMs stand $table_gap um apart, not a whole number of M4 tracks of at least 0.48 um"
}
set text [read [set channel [open $place_script]]]
close $channel
if {![regexp {set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)} $text -> signal_low signal_high clock_low clock_high]} {
  fail "$place_script sets no routing layers"
} elseif {$signal_high > 6 || $clock_high > 6 || $signal_low < 1 || $clock_low < 1} {
  fail "routing layers M$signal_low-M$signal_high and M$clock_low-M$clock_high leave M1-M6"
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
set ratio [expr {double([$core dy]) / [$core dx]}]
puts [format "core %.3f x %.3f um, W:H 1:%.3f, utilization %.1f%%" [um [$core dx]] [um [$core dy]] $ratio $utilization]
if {abs($utilization - 48) > 2} { fail [format "utilization %.1f%% is outside 48 +- 2" $utilization] }
if {abs($ratio - 1.5) > 0.015} { fail [format "W:H is 1:%.3f, not 1:1.5" $ratio] }

# PINS
# Supply pins are the M6 straps, so only signal ports are held to the edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fail "port [$bterm getName] is not placed"
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M3 M5}} { fail "port [$bterm getName] is on $layer" }
    if {[$box yMin] != [$die yMin]} { fail "port [$bterm getName] is off the south edge" }
  }
}

# MACROS
set merge {}
set table {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend merge $inst }
    fakeram7_128x64 { lappend table $inst }
  }
}
if {[llength $merge] != 2 || [llength $table] != 3} {
  fail "[llength $merge] merge and [llength $table] size-table SRAMs, 2 and 3 expected"
}
set track [ord::microns_to_dbu 0.048]
foreach inst [concat $merge $table] {
  if {[$inst getOrient] ni {R0 MY}} { fail "[$inst getName] is in [$inst getOrient]" }
}
set north_west ""
foreach inst $merge {
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] >= $track} { fail "[$inst getName] is not at the north edge" }
  if {[$box xMin] == [$core xMin] && [$inst getOrient] eq "MY"} {
    set north_west $inst
  } elseif {[$box xMax] != [$core xMax] || [$inst getOrient] ne "R0"} {
    fail "[$inst getName] is not in a north corner with its pins toward the centre"
  }
}
if {$north_west eq ""} { fail "no merge SRAM in the north-west corner with its pins east" }
set stack {}
foreach inst $table {
  set box [$inst getBBox]
  if {[$box xMin] != [$core xMin] || [$inst getOrient] ne "MY"} {
    fail "[$inst getName] is not on the west edge with its pins east"
  }
  lappend stack [list [$box yMin] [$box yMax] [$inst getName]]
}
set stack [lsort -integer -index 0 $stack]
for {set index 1} {$index < [llength $stack]} {incr index} {
  if {[lindex $stack $index 0] - [lindex $stack [expr {$index - 1}] 1] != [ord::microns_to_dbu $table_gap]} {
    fail "size-table SRAMs [lindex $stack $index 2] and [lindex $stack [expr {$index - 1}] 2] are not stacked $table_gap um apart"
  }
}
if {$north_west ne "" && [[$north_west getBBox] yMin] - [lindex $stack end 1] != [ord::microns_to_dbu $table_gap]} {
  fail "the size-table stack does not end $table_gap um under the north-west merge SRAM"
}
if {[lindex $stack 0 0] - [$core yMin] < [$core dy] / 10} {
  fail "the size-table stack leaves no room for the port logic below it"
}

# KEEP-OUTS
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [concat $merge $table] {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
}

# LAYERS
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        fail "supply net [$net getName] has a shape on [$layer getName]"
      }
    }
  }
}

# SCAN CHAINS
# There is one chain for each scan_in port. A chain runs from scan_in[n] to scan_out[n] through buffers, inverters and
# the SI pin of each flop. Every flop is on one chain, and every clock pin
# traces back through buffers and clock gates to the clk port.
proc is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
  }
  return [expr {$inputs == 1 && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]}]
}
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {![info exists clock_roots($start)]} {
    set clock_roots($start) [trace_clock $net]
  }
  return $clock_roots($start)
}
proc trace_clock {net} {
  set seen 0
  while {[incr seen] < 100} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "undriven" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      return [$driver getName]
    }
  }
  return "loop"
}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    incr chain_count
  }
}
if {!$chain_count} {
  fail "no scan_in ports"
}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set domains {}
  set ended 0
  while {!$ended && $length <= [llength $flops]} {
    set next {}
    set pending [list $net]
    set hops 0
    while {[llength $pending] && [incr hops] < 1000} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} { set ended 1 }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
          }
        }
      }
    }
    if {$ended && [llength $next]} {
      fail "chain $chain forks at its end"
    }
    if {$ended} break
    if {[llength $next] != 1} {
      fail "chain $chain reaches [llength $next] scan inputs after $length flops"
      break
    }
    set flop [lindex $next 0]
    incr length
    lappend on_chain [$flop getName]
    dict incr domains [clock_root [[$flop findITerm CLK] getNet]]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$flop getName]"
      break
    }
  }
  puts "chain $chain: $length flops, clocks [dict keys $domains]"
  if {$length > $chain_limit || $length > 1000} { fail "chain $chain holds $length flops" }
  if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ne "clk"} {
    fail "chain $chain is clocked from [dict keys $domains]"
  }
}
set missing [expr {[llength $flops] - [llength [lsort -unique $on_chain]]}]
if {$missing || [llength $on_chain] != [llength [lsort -unique $on_chain]]} {
  fail "$missing of [llength $flops] flops are on no chain, or a flop is on two"
}

# VERDICT
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
