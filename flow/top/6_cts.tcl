source flow/common/openroad.tcl
source flow/top/slice_views.tcl
set_thread_count 6
set build $::env(BUILD_DIR)
read_db $build/5_place.odb
read_sdc constraints/dsa_top.func.sdc
source flow/top/wire_rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# CLOCK WIRES
set_routing_layers -signal M2-M7 -clock $top_clock_layers

# SRAM CLOCK PINS
# The return-buffer SRAMs hang on the core clock's root net.
source flow/common/sram_clock.tcl
set clock_net [[$block findBTerm clk] getNet]
set sram_pins [detach_sram_clocks $block $clock_net clk]

# TREES
# The core clock enters at the south centre. The slices' clock pins are
# sinks whose timing views carry each slice's own insertion delay, so the
# builder balances the top's registers against the slices' registers.
set clock_buffer BUFx12_ASAP7_75t_$primary_suffix
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# The builder splits the root into a tree for the clock gates and slices
# and one for the registers (clk_regs). The SRAMs hang on the latter, since a
# slice pin on the former would pass for a register leaf.
set register_net [$block findNet clk_regs]
if {$register_net eq "NULL"} {
  error "the tree builder made no clk_regs net"
}
attach_sram_clocks $block $sram_pins $register_net $clock_buffer
detailed_placement

# GROUP BALANCE
# The gated branches, the ungated register tree and the slices are brought
# to the mean arrival of the top's registers (see clock_balance.tcl).
source flow/top/clock_balance.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/dsa_top.func.sdc
balance_clock_groups $block clk $clock_buffer \
  [slice_view_insertion $views_dir/dsa_slice_slow.lib] 10.0 $build/6_cts_balance.rpt
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/dsa_top.func.sdc
report_worst_slack -max
report_worst_slack -min

# SCAN ORDER ON THE BUILT TREE
# The top's own chains (64 to 84) visit their flops from the latest clock
# arrival to the earliest, so that shift paths need few hold buffers.
source flow/common/scan_order.tcl
set top_chains {}
for {set chain 64} {$chain <= 84} {incr chain} {
  lappend top_chains $chain
}
order_chains_by_clock $block $top_chains $build/scan_order.rpt
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one. Hold
# buffers may take up to half the cells, for the paths between the gated
# branches of the tree.
repair_timing -setup -repair_tns 100
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
# One call of the repair stops after a single pass: in top run 15 it put
# one buffer (about 25 ps at FF) on each of 12,143 paths and left -55.9 ps
# (TNS -14.8 ns), paths that needed 80 ps. It is called again while the
# worst hold slack improves, up to three times.
for {set pass 0} {$pass < 3} {incr pass} {
  set hold_before [sta::worst_slack_cmd min]
  if {$hold_before >= 0} break
  repair_timing -hold -hold_margin 6 -max_buffer_percent 50
  set hold_after [sta::worst_slack_cmd min]
  puts "hold repair call $pass: [format %.1f [sta::time_sta_ui $hold_before]] -> [format %.1f [sta::time_sta_ui $hold_after]] ps"
  if {$hold_after < $hold_before + [sta::time_ui_sta 1.0]} break
}
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $build/6_cts_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup -scenes slow -digits 1 >> $report
report_clock_skew -hold -scenes fast -digits 1 >> $report
report_clock_latency -scenes slow -digits 1 >> $report
report_clock_latency -scenes fast -digits 1 >> $report
foreach pin [get_pins u_slice*/clk] {
  report_checks -path_delay max -through $pin -scenes slow -format full_clock_expanded -digits 1 >> $report
}

set clock_slew 0.0
foreach pin [sta::all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $build/6_cts.rpt w]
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

write_db $build/6_cts.odb
