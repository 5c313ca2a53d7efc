source flow/common/openroad.tcl
set_thread_count 8
set build $::env(BUILD_DIR)
set top_layer $::env(TOP_LAYER)
if {[info exists ::env(VIEWS_DIR)]} {
  source flow/top/slice_views.tcl
}
read_db $build/8_route.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# EXTRACTED TIMING
# The parasitics come from a session of their own, because extraction drops
# the router's patches from the database that it runs on.
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: before, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# THRESHOLD SWAPS IN PLACE
# The kit's LVT, RVT and SLVT cells share their layouts but for the implant,
# so a cell swapped between them keeps its place and its wires. Cells on
# failing setup paths take SLVT; cells on failing hold paths, the launching
# flop among them (a slower clock-to-output) but not the capturing one,
# take RVT, and a round of those is undone if setup or hold gets worse. The names are gathered before any swap, and each round is
# timed once, after all of its swaps.
proc vt_variant {cell flavour} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $cell "_ASAP7_75t_$flavour" swapped]} {
    return ""
  }
  if {[[ord::get_db] findMaster $swapped] eq "NULL" || [get_lib_cells -quiet */$swapped] eq ""} {
    return ""
  }
  return $swapped
}
# The cells of each path with less than margin, the capturing cell left out.
proc failing_path_cells {delay margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
    set path_names {}
    set end_name ""
    set end_pin [$path_end pin]
    if {![$end_pin is_top_level_port]} {
      set end_name [[sta::sta_to_db_inst [$end_pin instance]] getName]
    }
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {$name eq $end_name} continue
      if {[lsearch -exact $path_names $name] < 0} {
        lappend path_names $name
      }
    }
    lappend names $path_names
  }
  return $names
}
# Clock-tree cells, those that drive a clock net, keep their flavour: a
# clock buffer on a path also times every register behind it.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc swap_all {swaps} {
  set block [ord::get_db_block]
  foreach {name cell} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
  }
}
set eco_swaps 0
for {set round 0} {$round < 4 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set swaps [dict create]
  foreach path [failing_path_cells max 0] {
    foreach name $path {
      set inst [$block findInst $name]
      set cell [[$inst getMaster] getName]
      # Flops keep theirs too: a faster clock-to-output takes hold slack
      # from every path that they launch.
      if {[on_clock_net $inst] || [regexp {^(SDF|DFF|ICG)} $cell]} continue
      set faster [vt_variant $cell SL]
      if {$faster ne "" && $faster ne $cell} {
        dict set swaps $name $faster
      }
    }
  }
  if {![dict size $swaps]} break
  swap_all $swaps
  incr eco_swaps [dict size $swaps]
  puts "eco: setup round $round, [dict size $swaps] cells to SLVT, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}
set hold_margin [sta::time_ui_sta 4.0]
set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
for {set round 0} {$round < 4 && [sta::worst_slack_cmd min] < $hold_margin} {incr round} {
  set swaps [dict create]
  set undo [dict create]
  foreach path [failing_path_cells min $hold_margin] {
    foreach name $path {
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock] || [on_clock_net $inst] || [string match ICG* $cell]} continue
      set slower [vt_variant $cell R]
      if {$slower ne "" && $slower ne $cell} {
        dict set swaps $name $slower
        dict set undo $name $cell
      }
    }
  }
  if {![dict size $swaps]} break
  set hold_floor [sta::worst_slack_cmd min]
  swap_all $swaps
  if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_floor} {
    swap_all $undo
    puts "eco: hold round $round undone, it cost setup or hold"
    break
  }
  incr eco_swaps [dict size $swaps]
  puts "eco: hold round $round, [dict size $swaps] cells to RVT, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
# Where hold still fails, the capturing flop tries the other flavours, whose
# hold times differ by a few tenths of a picosecond, and keeps the best one
# that costs neither setup nor another path's hold.
set end_pins {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  set end_pin [$path_end pin]
  if {![$end_pin is_top_level_port]} {
    lappend end_pins [list [get_full_name $end_pin] [[sta::sta_to_db_inst [$end_pin instance]] getName]]
  }
}
foreach end $end_pins {
  lassign $end pin_name inst_name
  set inst [$block findInst $inst_name]
  set cell [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $cell]} continue
  set pin [get_pins $pin_name]
  set best_cell $cell
  set best_slack [get_property $pin slack_min]
  set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
  set hold_floor [sta::worst_slack_cmd min]
  foreach flavour {SL L R} {
    set other [vt_variant $cell $flavour]
    if {$other eq "" || $other eq $cell} continue
    swap_all [list $inst_name $other]
    set slack [get_property $pin slack_min]
    if {$slack > $best_slack && [sta::worst_slack_cmd max] >= $setup_floor && [sta::worst_slack_cmd min] >= $hold_floor} {
      set best_cell $other
      set best_slack $slack
    }
  }
  swap_all [list $inst_name $best_cell]
  if {$best_cell ne $cell} {
    incr eco_swaps
    puts "eco: capturing flop $inst_name to $best_cell, its hold slack [format %.2f $best_slack] ps"
  }
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: $eco_swaps threshold swaps in place, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"
write_db $build/8_eco_swapped.odb

# ROUTER MARKERS
# Nets that the detailed router left with a marker lose their wires too, so
# that they are routed again from their guides.
set marked [dict create]
if {[file exists $build/8_route_drc.rpt]} {
  set drc_file [open $build/8_route_drc.rpt]
  foreach line [split [read $drc_file] \n] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map [list "\\" ""] $name]]
      }
      if {$net ne "NULL"} {
        dict set marked [$net getName] $net
      }
    }
  }
  close $drc_file
}
puts "eco: [dict size $marked] nets with router markers"

# REPAIR ON THE ROUTED DATABASE
# Only when setup or hold still fails after the swaps; the marked nets are
# routed again with it. Each instance's master and place are noted first, so
# that the nets of every new, resized or moved cell lose their wires and are
# routed again, and the rest keep theirs.
# ECO_ROUTE = 0 leaves it out, for a level whose router cannot take it.
set eco_route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set routed_repair "not needed"
if {($setup_before < 0 || $hold_before < 0) && !$eco_route} {
  set routed_repair "left out (ECO_ROUTE = 0)"
  puts "eco: the routed repair is left out, setup [format %.1f $setup_before] ps and hold [format %.1f $hold_before] ps stand"
}
if {$eco_route && ($setup_before < 0 || $hold_before < 0)} {
  set routed_repair "done"
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -start_incremental
  if {$setup_before < 0} {
    repair_timing -setup -repair_tns 100 -skip_pin_swap
  }
  if {$hold_before < 0} {
    repair_timing -hold -hold_margin 4
  }

  # Cells that kept their master are locked while the new and resized ones
  # are legalised, so that the router's access to untouched pins stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The nets of new, resized and moved cells are routed again, and so are
  # the nets of every cell within a micron of them, whose pin access the
  # changed cells may block (the router stopped with DRT-1231 on such
  # untouched pins twice, slice run 12).
  set touched $marked
  set changed {}
  set bucket_size [ord::microns_to_dbu 5.0]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]"
    dict lappend buckets $key $inst
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend changed $inst
  }
  set halo [ord::microns_to_dbu 1.0]
  set release [dict create]
  foreach inst $changed {
    dict set release [$inst getName] $inst
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x0 / $bucket_size - 1}]} {$bx <= $x1 / $bucket_size} {incr bx} {
      for {set by [expr {$y0 / $bucket_size - 1}]} {$by <= $y1 / $bucket_size} {incr by} {
        if {![dict exists $buckets "$bx,$by"]} continue
        foreach other [dict get $buckets "$bx,$by"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          dict set release [$other getName] $other
        }
      }
    }
  }
  # A changed cell's nets all go; a neighbour keeps its clock net, since
  # that would reroute a whole leaf of the tree.
  set changed_names [lmap inst $changed {$inst getName}]
  foreach inst [dict values $release] {
    set kept {POWER GROUND CLOCK}
    if {[$inst getName] in $changed_names} {
      set kept {POWER GROUND}
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni $kept} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $release] cells with their neighbours"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion -verbose

  # The router can stop with DRT-1231 on a pin of a net that was not
  # touched. That net loses its wires too, and the route is run again, at
  # most three times.
  for {set attempt 1} {1} {incr attempt} {
    set route_log $build/8_eco_route_$attempt.log
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route -output_drc $build/8_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set route_file [open $route_log]
    set route_text [read $route_file]
    close $route_file
    if {$attempt >= 3 || ![regexp {Pin (\S+)/([^/\s]+) does not have} $route_text all inst_name pin_name]} {
      error "eco: detailed route failed: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list "\\" ""] $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: detailed route failed on a pin not found: $message"
    }
    set net [$iterm getNet]
    puts "eco: route attempt $attempt stopped at $inst_name/$pin_name, net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set fill_cells {}
  foreach vt $vt_list {
    set suffix [dict get $vt_suffix $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$suffix
    }
  }
  filler_placement [lsort -unique $fill_cells]
  global_connect
  check_placement -verbose
}

set summary [open $build/8_eco.rpt w]
puts $summary "eco_status done"
puts $summary "threshold_swaps $eco_swaps"
puts $summary "routed_repair $routed_repair"
close $summary
write_db $build/8_eco.odb
