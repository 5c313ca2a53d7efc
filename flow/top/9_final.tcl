source flow/common/openroad.tcl
source flow/top/slice_views_final.tcl
set build $::env(BUILD_DIR)
read_db $build/8_post.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# DATABASE AND LAYOUT EXCHANGE
# The database and DEF are written before extraction, which drops the
# router's patches from the database it holds.
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/9_final.v

# PARASITICS
# The platform's extraction rules give one RC set, read at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/9_final.spef
}

# TIMING
set ::clock_tree_built 1
read_sdc constraints/dsa_top.func.sdc
set report $build/9_final_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup -scenes slow -digits 1 >> $report
report_clock_skew -hold -scenes fast -digits 1 >> $report

set summary [open $build/9_final.rpt w]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $summary
report_worst_slack -max
report_worst_slack -min
report_tns
