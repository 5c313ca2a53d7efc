source flow/common/openroad.tcl
source flow/top/slice_views.tcl
set build $::env(BUILD_DIR)
read_db $build/5_1_global_place.odb
read_sdc constraints/dsa_top.func.sdc
source flow/top/wire_rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ELECTRICAL REPAIR
# repair_design leaves alone a net that case analysis holds, and scan_en
# reaches every flop, so the test pins are released for the repair and held
# again after. Left whole, scan_en was one net of 17,065 pins at global
# route (top run 11).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# SETUP REPAIR
# Setup is repaired with both corners loaded, so the slow corner binds.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
tee -file $build/5_place_check_setup.rpt -quiet {check_setup -verbose}
set report_file $build/5_place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report_file
set summary [open $build/5_place.rpt w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $summary "setup_wns_ps_slow [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
puts $summary "setup_tns_ps_slow [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
puts $summary "hold_wns_ps_fast [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]"
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
  }
}
puts $summary "cells $cell_count"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
close $summary
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/5_place.odb
