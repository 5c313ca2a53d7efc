source flow/common/openroad.tcl
source flow/top/slice_views.tcl
source flow/top/route_guard.tcl
set_thread_count 6
set build $::env(BUILD_DIR)
read_db $build/6_cts.odb
source flow/top/wire_rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CONSTRAINTS
# Port delays count from the mean arrival of the built tree, which is measured
# when the constraints are read, so the clock nets are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/dsa_top.func.sdc

# ELECTRICAL REPAIR BEFORE THE ROUTE
# The tree stage has repaired setup and hold on the placement estimate, with
# the top's signal wires at 1.2 times the kit's figures. What is left here
# is electrical repair, on the same estimate with 25% margins for the longer
# routed wires, ahead of the first global route. No timing repair runs
# with the incremental router open: in top run 14, repair_timing with the
# router started spent over 20 minutes in its first pass, recomputing every
# delay after each move. Setup and hold left on the routed estimate go to
# the ECO's threshold swaps.
# scan_en is released from case analysis for the repair, as in placement.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 25
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# M8 and M9 are open between the supply straps (see wire_rc.tcl), to
# signals as well as clock nets. Their range must be the signals' too: with
# signals set to M2 to M7 and the clock to M9 (top run 16), the router still
# took signals onto M8 and M9, yet counted those layers whole, without the
# straps and without the adjustment (4.38 million resources on M8, 0%
# derated), so half of its M8 guides crossed a strap and the detailed
# route's first pass left 348,112 violations. With the signals' range up to M9 the
# straps take 40% of M8's resources (4.38 to 2.62 million). Of the rest,
# 70% is held back: beside a 2 um strap the kit's spacing table wants 1 um,
# which leaves about a fifth of the layer's tracks in all.
if {![regexp {^M\d-(M\d)$} $top_clock_layers -> routing_top_layer]} {
  error "clock layer range $top_clock_layers is not of the form Mi-Mj"
}
set_routing_layers -signal M2-$routing_top_layer -clock $top_clock_layers
# M2 and M3 keep a quarter of their tracks back for pin access; M4 to M7
# keep a tenth. With a quarter on every layer (top run 18) the router took
# the clock and data nets of the band's upper half round tracks that it had
# held back. On run 18's tree, before any repair on the route's estimate,
# the lighter reserve gave 2,370 mm of wire, setup -132.9 ps and hold
# -102.3 ps, against 2,562 mm, -274.2 ps and -201.4 ps with a quarter
# everywhere (and 30% of the nets routed as critical).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
if {$routing_top_layer eq "M9"} {
  set_global_routing_layer_adjustment M8-M9 0.7
}
pin_access
global_route -verbose -congestion_report_file $build/7_grt_congestion_first.rpt

# ELECTRICAL REPAIR ON THE ROUTED ESTIMATE
# In top run 14 the repair on the placement estimate left the scan_en tree's
# nets (about 60 loads each, the clock gates' SE and the flops' SE among
# them) at up to 516 ps on the global route's estimate and 612 ps once
# extracted, against 320 ps. The repair is therefore made again on the
# route's own parasitics, and the nets that it and the legaliser change
# are routed again incrementally. Both margins are 20%: on the 352 pins that
# sign-off's extraction of top run 15 found over the limit at SS (up to
# 410 ps, most of them on the long return-data nets to the four slices), the
# extracted slew was 1.22 times the global route's estimate on average and
# up to 1.40 times, where this repair had worked to a 15% margin, while a
# 35% slew margin (top run 18) put 3,294 buffers into the crowded band.
# Hold is repaired in the next stage (7_hold.tcl), in a session of its own.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
end_incremental_route $build/7_grt_congestion.rpt
check_placement -verbose

# CLOCK BALANCE ON THE ROUTE
# The groups are balanced again on the route's estimate (clock_balance.tcl),
# and the port delays are measured again from the new mean arrival. This
# comes after the electrical repair: a repair after the balance's own
# incremental route stopped with EST-0104 (inconsistent parasitics state).
source flow/top/clock_balance.tcl
set clock_buffer BUFx12_ASAP7_75t_$primary_suffix
estimate_parasitics -global_routing
global_route -start_incremental
balance_routed_groups $block clk $clock_buffer \
  [slice_view_insertion $views_dir/dsa_slice_slow.lib] 12.0 $build/7_grt_balance.rpt
detailed_placement
end_incremental_route $build/7_grt_congestion_balance.rpt
estimate_parasitics -global_routing
read_sdc constraints/dsa_top.func.sdc

# REPORTS
estimate_parasitics -global_routing
set report $build/7_grt_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup -scenes slow -digits 1 >> $report
report_clock_skew -hold -scenes fast -digits 1 >> $report
report_clock_latency -scenes slow -digits 1 >> $report
report_clock_latency -scenes fast -digits 1 >> $report

set clock_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $build/7_grt.rpt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $summary "clock_pin_slew_ps [format %.1f $clock_slew]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
close $summary
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/7_grt.odb
