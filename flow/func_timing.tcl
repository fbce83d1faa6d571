# Functional mode timing of a saved stage

source [file join [file dirname [info script]] lib.tcl]

# Time with scan_en held at 0, as in use, rather than in the merged mode
set sdc_mode func
set stage $::env(LAYOUT_STAGE)
set tree_built [expr {[string index $stage 0] >= 4}]
load_stage $stage $tree_built
if {[string index $stage 0] >= 8} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $layout_dir/${stage}_func.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s_func: worst setup slack %.1f ps, worst hold slack %.1f ps, total negative %.1f ps" $stage $setup $hold \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
