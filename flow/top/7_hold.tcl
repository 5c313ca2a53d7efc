source flow/common/openroad.tcl
source flow/top/slice_views.tcl
source flow/top/route_guard.tcl
set_thread_count 4
set build $::env(BUILD_DIR)
read_db $build/7_grt.odb
source flow/top/wire_rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CONSTRAINTS
if {![regexp {^M\d-(M\d)$} $top_clock_layers -> routing_top_layer]} {
  error "clock layer range $top_clock_layers is not of the form Mi-Mj"
}
set_routing_layers -signal M2-$routing_top_layer -clock $top_clock_layers
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/dsa_top.func.sdc

# HOLD ON THE ROUTED ESTIMATE
# On top run 19's route the estimate read -64.5 ps of hold at 4,801
# endpoints, against -1.0 ps on the placement estimate that the tree stage
# repaired. A trial of this repair took the total from -29.4 ns to
# -0.29 ns with about 3,400 buffers in seven minutes; a few scan inputs
# stayed at -39.9 ps while it went on adding buffers without gain (3,900
# iterations, 4,594 buffers) until it stopped with RSZ-0060 at its buffer
# cap. The iterations are therefore capped near the end of the gain, and
# RSZ-0060 alone is taken as the end of the repair. The repair has a
# session of its own: in the global-route stage, after that stage's own
# incremental routes, it ran for over 25 minutes without reaching the cap.
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_iterations 3500} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "hold repair stopped at its buffer cap ($message)"
}
detailed_placement
end_incremental_route $build/7_hold_congestion.rpt

# PADDING ON THE PIN
# What the repair leaves are mostly scan inputs fed straight from a flop of
# an earlier clock group, hops with hundreds of picoseconds of setup slack
# (top run 19: req_data[702] into skid_lane[3].entry0[8]/SI at -39.9 ps,
# +960.8 ps of setup). Each such input of a standard cell under the margin
# gets a small buffer ahead of it, placed on the pin, one a round, provided
# its setup slack is far above what the buffer costs. On run 19's hold
# database this took hold from -40.1 to -7.4 ps with 212 buffers in six
# rounds, scan inputs alone.
proc pad_inputs {block master margin setup_floor report_file} {
  set report [open $report_file w]
  set inserted 0
  set skipped 0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -global_routing
    # The paths are read out before any other timing query, which would
    # free them.
    set found {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
      lappend found [list [get_property $path endpoint] [get_property $path slack]]
    }
    set pins {}
    foreach entry $found {
      lassign $entry pin slack
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash < 0} continue
      set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "input padding: no instance $inst_name"
      }
      if {[[$inst getMaster] isBlock]} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $setup_floor} {
        incr skipped
        puts $report "  kept $name: setup slack $setup"
        continue
      }
      lappend pins [list $inst [string range $name [expr {$slash + 1}] end] $name $slack $setup]
    }
    puts $report "round $round: [llength $pins] inputs under $margin ps"
    if {![llength $pins]} break
    foreach entry $pins {
      lassign $entry inst term name slack setup
      puts $report "  $name hold [format %.1f $slack] setup [format %.1f $setup]"
      set iterm [$inst findITerm $term]
      set net [$iterm getNet]
      set fed [odb::dbNet_create $block hold_pad_[incr inserted]_net]
      set buffer [odb::dbInst_create $block $master hold_pad_$inserted]
      $iterm disconnect
      $iterm connect $fed
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $fed
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
  }
  puts $report "buffers inserted $inserted, endpoints kept for their setup slack $skipped"
  close $report
  puts "input padding: $inserted buffers, $skipped endpoints kept for setup"
}

global_route -start_incremental
pad_inputs $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_suffix] 5.0 60.0 $build/7_hold_pad.rpt
detailed_placement
end_incremental_route $build/7_hold_congestion_pad.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/7_hold_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/7_hold_timing.rpt
set summary [open $build/7_hold.rpt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $summary "instances [llength [$block getInsts]]"
close $summary
report_worst_slack -max
report_worst_slack -min

write_db $build/7_hold.odb
