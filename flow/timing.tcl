source flow/setup.tcl
load_stage place
estimate_parasitics -placement

set period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 7.58}]
set report_dir $stage_dir/reports/[format %.2f $period]
file mkdir $report_dir

# SUMMARY
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
puts [format "core period %.2f ns: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    $period $setup_wns $setup_tns $hold_wns]
report_design_area
report_cell_usage -file $report_dir/cells.rpt

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 3 > $report_dir/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
