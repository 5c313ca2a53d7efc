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
# Only when a check fails or a marker is left. Each instance's master and
# place are noted first, so that the nets of every new, resized or moved cell
# lose their wires and are routed again, and the rest keep theirs.
if {$setup_before < 0 || $hold_before < 0 || [dict size $marked]} {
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

  set touched $marked
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion -verbose
  detailed_route -output_drc $build/8_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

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
close $summary
write_db $build/8_eco.odb
